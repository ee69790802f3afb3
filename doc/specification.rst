=======================
suni-ibc specification
=======================

suni-ibc is the intra-block-copy reference store of one HEVC screen-content
encoder core. Four row engines outside the block encode CTU rows in wavefront
order, each at least two 64x64 CTUs behind the row above, and rows go to the
engines round-robin (engine e encodes rows e, e+4, e+8 and so on). The block
keeps the last four reconstructed CTUs of every row being encoded, answers the
engines' block-vector reads with a 4x4 luma block and its chroma, and copies
every reconstructed block to the frame store over AXI4.

It is built in ASAP7 at 1.0 GHz as a top level, ``suni_ibc``, and one hardened
partition, ``ibc_window``, placed four times (``u_window0`` to ``u_window3``)
on the switchable supply VDD_IBC. Partition p holds engine p's window. The top
holds the engine ports with their checks, the progress counters and slot tags,
the response crossbar, the isolation clamps, the outbound buffer with its AXI4
write master, and the AHB-Lite register port.

The ports and registers are specified in *suni-ibc interface*. The review of
this plan and its fixes are kept in *suni-ibc design review*.

.. list-table:: Names
   :header-rows: 1
   :widths: 25 75

   * - item
     - name
   * - levels
     - ``suni_ibc`` (top), ``ibc_window`` (partition)
   * - clocks
     - ``clk`` (core, 1.0 GHz), ``hclk`` (AHB-Lite, 400 MHz, asynchronous to ``clk``)
   * - resets
     - ``rst_n`` (core), ``hresetn`` (AHB side), both active low and asynchronous
       at the pins, and the partition's synchronous ``rst_n`` driven by the top
   * - modes
     - ``func`` (partitions on), ``func_off`` (partitions off, top only),
       ``shift`` (scan shift, both clocks at 100 MHz)
   * - supplies
     - VDD (top, always on), VDD_IBC (partitions), VSS
   * - sizing parameter
     - ``WRITE_BUFFER_DEPTH`` of ``ibc_window``, 10 (planned 8, accepted 6 to 10)


Window and slots
================

Partition p holds four CTUs of engine p's rows in four slots, so its window is
256 luma samples wide and 64 high, with 128 x 32 samples of each chroma plane.
Slot s covers window columns 64s to 64s+63.

Each partition has a two-bit next-slot pointer. A write that opens a CTU (the
first block, z = 0, of a CTU) takes the slot under the pointer and advances
it, so the oldest CTU of the partition is always the one evicted, also when
the engine moves on to its next row. Consecutive CTUs of one row therefore sit
in consecutive slots (mod 4), and a read that spans two CTUs continues from one
slot into the next in window coordinates without special handling. The pointer
is reset by the core reset and kept across frames.

The top keeps a tag for each slot of each partition: the row and CTU column it
holds and a valid bit. A tag is written at the end of the cycle in which the
opening write sits in the engine port's port register, two cycles after its
handshake (`Engine write port`_). Reads find
their slot by looking up the tag of the reference's left CTU. Frame start
clears every valid bit, so a tag can only match a CTU opened in the current
frame. The core reset and the partition's restart clear them too.

We clear the tags rather than keep a frame parity in them. With a parity, a
partition that opens only one CTU a frame (a picture one CTU wide, where
engine 3 has a single row whenever the picture has at most seven CTU rows)
would open CTU 0 of the same row in three consecutive slots over three frames.
In the third frame the tag from two frames back carries the same parity as the
current one, both match, and a read can get the old data.

An earlier version of the plan put CTU column k in slot k mod 4. With a
1920-wide picture (30 CTUs) engine 0's first CTU of row 4 then evicted row 0's
CTU 28 and waited a whole CTU of row 1 before it could be written, at every row
change. With the rotating pointer the same write evicts row 0's CTU 26 and
waits only until row 1 starts CTU 27.


Banks and words
===============

Luma is held in eight ``fakeram_256x64`` banks and chroma in four. The macro
has no write mask, so the word layout is chosen so that an aligned 4x4 write
covers whole words.

A luma word holds a patch 4 samples wide and 2 high (64 bits), the row with
even y in bits 31:0 and the row with odd y in bits 63:32. For a window sample
(x, y) the word column is wc = x div 4 (0 to 63) and the word row is
wr = y div 2 (0 to 31).

* luma bank = 2 (wr mod 4) + (wc mod 2)
* luma address = 32 (wr div 4) + (wc div 2)

A chroma word holds the 2x2 Cb (bits 31:0) and 2x2 Cr (bits 63:32) of one
aligned 4x4 luma block, each plane in raster order. For a window chroma sample
(cx, cy) the chroma word column is cc = cx div 2 (0 to 63) and the chroma word
row is cr = cy div 2 (0 to 15), which are the block column and block row of
that luma block.

* chroma bank = 2 (cr mod 2) + (cc mod 2)
* chroma address = 32 (cr div 2) + (cc div 2)

Every bank holds exactly 256 words. A write of the aligned block at block row
br and window block column bc stores three whole words in three banks in one
cycle: luma word (2br, bc) takes data bits 63:0, luma word (2br+1, bc) takes
bits 127:64 and chroma word (br, bc) takes bits 191:128. No read-modify-write
is ever needed. Data bits 63:0 always go to a bank with an even word row and
bits 127:64 to one with an odd word row, so the write data wiring is fixed.

A 4x4 read at any window position touches at most three consecutive word rows
and two consecutive word columns. Three consecutive rows differ mod 4 and two
consecutive columns differ mod 2, so the six words are in six different luma
banks. The 2x2 chroma at (x div 2, y div 2) touches at most two chroma word
rows and two columns, which are in four different chroma banks. Column 255 is
followed by column 0 (slot 3 wraps to slot 0), and the parity argument holds
across the wrap because 64 word columns is even. Rows never wrap, because a
legal read stays inside one CTU row (y + 3 is at most 63).

Worked example
--------------

In the first frame after reset, with a 1920-wide picture, partition 1 has
opened the 30 CTUs of row 1, which leaves its pointer at 2. Row 5's CTU k is
then in slot (2 + k) mod 4. Engine 1 is at row 5, CTU 9, block (bx, by) =
(2, 3) and reads with block vector (-57, -5).

The reference is at picture sample (64 x 9 + 8 - 57, 64 x 5 + 12 - 5) =
(527, 327). Its left and right CTUs are both CTU 8 of row 5, inside the own-row
range, and its bottom-right block (the one holding (530, 330)) is block
(4, 2), z = 24, of CTU 8. Once engine 1's progress has reached (5, 8, 24), the
tag lookup finds CTU 8 of row 5 in slot 2. The window position is
(64 x 2 + 527 mod 64, 327 mod 64) = (143, 7).

.. list-table:: Luma words of the read at window (143, 7)
   :header-rows: 1

   * - response rows
     - window rows
     - word row, part used
     - word columns
     - banks
     - addresses
   * - 0
     - 7
     - 3, odd row (bits 63:32)
     - 35, 36
     - 7, 6
     - 17, 18
   * - 1, 2
     - 8, 9
     - 4, both rows
     - 35, 36
     - 1, 0
     - 49, 50
   * - 3
     - 10
     - 5, even row (bits 31:0)
     - 35, 36
     - 3, 2
     - 49, 50

Each response row takes the last sample of its row in word column 35 (window
column 143) and the first three in word column 36 (columns 144 to 146).

.. list-table:: Chroma words of the same read, at window chroma (71, 3)
   :header-rows: 1

   * - chroma sample
     - word (cr, cc)
     - bank
     - address
     - byte of each plane in the word
   * - (71, 3)
     - (1, 35)
     - 3
     - 17
     - 3
   * - (72, 3)
     - (1, 36)
     - 2
     - 18
     - 2
   * - (71, 4)
     - (2, 35)
     - 1
     - 49
     - 1
   * - (72, 4)
     - (2, 36)
     - 0
     - 50
     - 0

All twelve banks but luma banks 4 and 5 are read in one access, each at its
own address.


Read pipeline and latency
=========================

A read is checked in the top, waits there for its partition's phase, and is
then served by a four-stage pipeline in the partition. Cycle t is the first
cycle in which the engine presents the read, and w (0 to 2) is the wait for the
phase.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - cycle
     - work
     - register loaded at the end of the cycle
   * - t
     - port sample (top, at the engine pins)
     - port sample register, loaded every cycle
   * - t+1
     - legality, progress and tag check (top)
     - check flop
   * - t+2
     - acceptance, ``rd_ready`` high (top)
     - slot register, and the request flop if the next cycle is the read's
       phase
   * - t+3 to t+2+w
     - wait for the phase (top)
     - slot register holds
   * - k = t+3+w
     - request to the partition, driven from the port's request flop
     - partition input register
   * - k+1
     - bank addresses and later selects decoded, SRAM access (partition)
     - SRAM output, select registers
   * - k+2
     - bank select (partition)
     - bank register
   * - k+3
     - alignment (partition)
     - partition output register
   * - k+4
     - clamp, response mux and route (top)
     - engine output register
   * - k+5 = t+8+w
     - ``rsp_valid`` high at the engine port
     -

The worst case is 10 cycles from the first valid cycle (w = 2), and 6 to 8 from
acceptance. A read that waits on progress stays at the port with its ready low
and is checked again every cycle, so it adds exactly the cycles it waited. How
long a read waits for a write follows from the write's timing in `Engine write
port`_. The port raises ready at most once in three cycles, which matches the
engine's rate of one read every three cycles, and the slot register absorbs the
phase wait. A read never takes an eleventh cycle. ``rd_ready`` is the AND of
the check flop, a flop holding the port's open state and the synchronized core
reset, so it never depends on the request being presented.

Every read is checked against a copy of the progress and tags of the
partition it reads, registered in the reading port one cycle earlier, so the
one-cycle check holds no wire from another unit. For the row above that
partition's bookkeeping sits at another corner of the die, and even for the
own row the placer puts it in the north band. An older progress value can
only delay a read. An older tag is covered by the drain hold (`Ordering
protocol`_).

The bank select stage is the hardest in the partition. The macro's Liberty
gives a 218 ps access time, 240 ps with the 10% derate that a typical-only view
gets. To keep that stage short, every select for the later stages (word row to
bank, odd sample row, rotation by x mod 8) is decoded from the registered
request in the access cycle and carried down in registers. The bank select
stage is then one 4:1 AND-OR level for each word row and bank column (five luma
rows of 32 bits and three chroma rows), and alignment does the 2:1 choice of
the odd row and the rotation. The bank register loads only in the cycle after
an access, since the macro's output is valid only then. After placement in the
run *ibc_window trial placement* the partition had 161.8 ps of setup slack at
the slow corner (`Cells and area`_).

Three-phase rotation
====================

All four partitions run the same three-phase rotation, from a three-bit one-hot
counter in the top's crossbar that the core reset sets to phase 0.

.. list-table::
   :header-rows: 1

   * - phase
     - partition p does
     - driven from
   * - 0
     - drain the oldest write buffer entry into the SRAMs (``wr_drain``)
     - the phase counter, unless p's drain hold is active
   * - 1
     - own read (``own_valid``, ``own_x``, ``own_y``)
     - engine p's slot register
   * - 2
     - neighbour read (``nbr_valid``, ``nbr_x``, ``nbr_y``)
     - engine (p+1) mod 4's slot register

So every bank sees at most one access per cycle, and two engines reading the
same partition never meet. The partition itself has no phase state that a
restart could put out of step. It cannot tell the phase from its inputs, which
is why the drain is an explicit input (``wr_drain``), registered like the read
requests. ``wr_drain`` and the read requests are driven from flops in the top.
Each partition offers one drain every three cycles, twice the engine's
sustained write rate of one block every six.


Partition interface
===================

Every partition input and output is registered inside the partition. Range
checks are done in the top, so the partition never sees an illegal read. Cycle
k below is the cycle in which the top drives ``own_valid``, ``nbr_valid`` or
``wr_drain``.

.. list-table:: ``ibc_window`` ports
   :header-rows: 1
   :widths: 26 8 8 58

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - gated partition clock
   * - ``rst_n``
     - in
     - 1
     - synchronous restart, active low
   * - ``wr_valid``, ``wr_addr``, ``wr_data``
     - in
     - 1, 10, 192
     - write into the write buffer. ``wr_addr[9:6]`` is the block row (0 to
       15), ``wr_addr[5:0]`` the window block column, 16 x slot plus the
       block's column in its CTU. The entry is in the buffer at the end of
       k+1, so a ``wr_drain`` from cycle k+1 on can take it
   * - ``wr_drain``
     - in
     - 1
     - drain the oldest entry. The entry reaches the SRAMs at the end of k+1.
       With an empty buffer it does nothing
   * - ``own_valid``, ``own_x``, ``own_y``
     - in
     - 1, 8, 6
     - own read at window (x, y), phase 1
   * - ``nbr_valid``, ``nbr_x``, ``nbr_y``
     - in
     - 1, 8, 6
     - neighbour read, phase 2
   * - ``own_rsp_valid``, ``own_rsp_data``
     - out
     - 1, 192
     - response, high in cycle k+4
   * - ``nbr_rsp_valid``, ``nbr_rsp_data``
     - out
     - 1, 192
     - response, high in cycle k+4
   * - ``wr_done``
     - out
     - 1
     - one pulse per drained entry, high in cycle k+2
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - four scan chains, stitched by the flow

The top never drives more than one of ``own_valid``, ``nbr_valid`` and
``wr_drain`` in a cycle. The top counts a drained write only when its
``wr_done`` arrives, and no read is checked against a write before that.


Engine write port
=================

Each engine's write port in the top keeps the position that the engine must
write next and its successor inside the picture, and registers every write
before it looks at it. In the handshake cycle t (``wr_valid`` and ``wr_ready``
high) the write's row, CTU, z index and 192 data bits load the write input
register, and a flag flop records ``wr_valid`` AND ``wr_ready``. The input
register loads in every cycle in which the port's ready is high, so its enable
comes from a flop and not from the engine's valid pin. That ready is
``wr_ready`` without the reset term, so the register can also load during a
reset, which does no harm because the flag is reset.

In t+1 the registered position is compared with the expected position. The
port register takes the expected position, window address and slot of every
accepted write. A match sets ``port_valid``, advances the expected and
successor positions and advances the slot pointer if the write opens a CTU. A
mismatch leaves ``port_valid`` low, discards the write and sets the engine's
bit of STATUS.write_error. ``wr_ready`` is the AND of the flow flop, the
inverted accepted flag, the open-state flop and the synchronized core reset.
It is therefore low in t+1 after every acceptance, because the outcome is not
known yet, and the flow flop is loaded at the end of t+1 from the updated
state. So the port takes at most one write every two cycles, and within a
frame the packer's room signal spaces writes further (`Outbound buffer and AXI
bursts`_).

The port register keeps no copy of the data. The partition and the packer
take the 192 data bits from the input register in t+2, and the register still
holds them then. ``wr_ready`` is low in t+1, and after a match it is high in
t+2 only if the write was the frame's last block. The register then loads
again at the end of t+2, after the data have been taken.

.. list-table:: A write accepted in cycle t, with the write buffer empty
   :header-rows: 1
   :widths: 22 42 36

   * - cycle
     - work
     - register loaded at the end of the cycle
   * - t
     - handshake at the engine pins
     - write input register, accepted flag
   * - t+1
     - position compare, ``wr_ready`` low
     - port register, flow flop, and on a match ``port_valid``, the expected
       and successor positions and the slot pointer, or on a mismatch the
       error bit
   * - t+2
     - ``port_valid`` drives the partition's ``wr_valid``, with ``wr_addr``
       from the port register and ``wr_data`` from the input register, and
       passes the block to the packer and the progress unit
     - partition input register, the credit taken, the position queue, the
       slot tag and drain hold count of an opening write
   * - t+3
     - write buffer (partition)
     - buffer entry
   * - d, the first phase-0 cycle from t+3 on (t+3 to t+5)
     - ``wr_drain`` (top)
     - partition input register
   * - d+1
     - SRAM write (partition)
     - SRAMs
   * - d+2
     - ``wr_done``, the credit returned (top)
     - progress register

A write is therefore committed five to seven cycles after its handshake. A
write that opens a CTU also waits for the drain hold (`Ordering protocol`_),
which blocks drains from t+3 to t+10, so its first possible drain is in t+11
and its ``wr_done`` comes in t+13 to t+15. The drain hold is counted from the
port register, and the eviction hold works from the tags that the port
register writes, so both keep their rules.

The input register is a change made after RTL freeze, for timing. Before it,
the port compared the pins ``wr_row``, ``wr_ctu`` and ``wr_blk`` with the
expected position in the handshake cycle, and the result chose the successor
registers, the error pulse and the clock-gate enables. Those setup paths, from
the engine write pins through the position compare into the successor
registers (``u_engine1.u_write.successor_z``) and the clock-gate enables, had
the top's least setup margin, and they failed in every layout that moved or
fixed the isolation clamps beside the partition pins. With the clamps fixed
beside their pins before placement, the top's setup slack was -26.2 ps, with
the engine 1 write-port paths among the failing endpoints (run *suni_ibc clamp
trials*). Now every engine input goes into a flop at its port
before any logic (*suni-ibc interface*, section Ports), and the compare has a
cycle of its own.

The extra cycle shows at the ports in these places:

* A read that waits on progress for a write waits one cycle longer.
* After a write discarded for its position, the next write is accepted in
  t+4 at the earliest, where it was t+3 before.
* An opening write held for the row below is released one cycle later after
  that row's write, because the row below's expected position now moves in
  its compare cycle.
* A read of the CTU that an opening write evicts gets ``rsp_err`` one cycle
  later than before, counted from the write's handshake, at both reading
  ports (*suni-ibc interface*, section Where requests meet).
* After the engine's last block of the frame, the port takes the writes that
  it discards at most every other cycle, where it took one in every cycle
  before.
* At a disable, the packers wait for the writes still in the ports
  (`Outbound buffer and AXI bursts`_).

The sustained rate of one write every six cycles, the read bound of 10 cycles
and the read rate of one in three stay as they were.


Write buffer and credits
========================

A write at the expected position goes to partition p's write buffer, a FIFO of
``WRITE_BUFFER_DEPTH`` entries of 192 data bits and the 10-bit window address.
The top holds one credit per entry for each partition. A write takes a credit
when it reaches the port register, and the partition's ``wr_done`` returns it
and advances the row's progress counter in the same cycle. Credits are reset to
full by the core reset and by the partition restart. The port raises
``wr_ready`` only while a credit is free and neither its input register nor
its port register holds a write that has not yet taken its credit.

Writes at the expected position arrive at most one every six cycles, because
the outbound packer takes no faster (`Outbound buffer and AXI bursts`_). By
this count, even behind an opening write the buffer then holds at most three
entries: the opening write, the one accepted six cycles later and the one after
that, which arrives as the first of them leaves. The bench does not measure the
occupancy. Every accepted depth (6 to 10) covers this count. We build the
largest, 10, because the depth only moves area and the partition came out far
below its planned size at every depth (`Cells and area`_). Each entry is 202
flops, so the buffer holds 2,020 of the partition's 3,210 registers at depth
10, and each step of the depth moved about 200 registers and 700 to 760 cells
in synthesis.

Ordering protocol
=================

The rules below keep reads, writes and evictions in order. The read legality
rules themselves (which references an engine may name) are given in
*suni-ibc interface*, section Read legality. The rules are model-checked as
described in `Model checking`_.

1. **Writes are in order.** An engine writes its row's blocks strictly in
   order, CTU after CTU, in z-scan order inside a CTU, skipping blocks outside
   the picture. The top keeps the expected position of each engine, and a
   write at any other position is discarded. So the commits of one row are in
   write order and one progress value per engine, the (row, CTU, z) of its last
   committed block, says exactly which blocks are in the SRAMs.

   *Example.* In a 1080-line picture the last CTU row holds 56 lines. In that
   row the expected position steps over z-blocks 168 to 175 (and every other
   block below line 1080), so block 176 is the next expected write.

2. **Progress first.** A read is checked against progress before it is checked
   against the tags. The last block in write order among those a read touches
   is its bottom-right block inside the picture, because z-scan order grows
   with both coordinates and the right CTU follows the left one. A read whose
   bottom-right block is not yet committed waits at the port, with ready low,
   and is checked again every cycle. This covers a read of a block that is
   still in the write buffer and a read of a CTU that is not yet opened.

3. **Only a written CTU that has left its slot is an error.** Once progress
   has reached the bottom-right block, the read looks up the tag of its left
   CTU. If no slot holds it, the CTU has been evicted and the read is answered
   with ``rsp_err``. A read is accepted in the cycle after the check that
   passed it. Own-row and above-row checks both see the reading port's copy
   of the tags, one cycle old (`Read pipeline and latency`_).

   *Example.* Before this order was fixed, a read of an above-row CTU that the
   row above had not opened yet could find no tag and be answered with an
   error or a wait depending on timing. Now it always waits.

4. **Eviction hold.** A row may not overwrite a CTU that the row below can
   still read. The write that opens a CTU in partition P evicts the CTU (r, C)
   in the slot under P's pointer. The write is held (``wr_ready`` low) while
   that slot has a valid tag, r mod 4 is not 3, r is not the picture's last
   row, and engine (P+1) mod 4's expected write position is not past
   (r+1, C+1, 0). When C+1 equals the picture width W in CTUs, the hold lasts
   until the row below has finished its row.

   The hold is worked out in the writing partition's progress unit from a
   registered copy of engine (P+1)'s expected position, because that engine's
   port sits at another corner of the die, and the result is registered again
   before it reaches the port. Within a frame the position only moves
   forward, so the late copy can only hold longer. Because the view of the slot
   under the pointer is registered too, the port takes no further opening
   write until that view has caught up with the last one, a few cycles after
   it. A CTU has at least four blocks inside the picture, so at the six-cycle
   spacing of writes this never delays a write.

   Engine 3's rows are never held. Their row below is engine 0's next row,
   which starts only when engine 0 has finished its current row, so a hold
   there could close a ring of holds. Leaving it out breaks the ring, and in
   practice engine 0's above-row reads then find their CTUs evicted. With the
   above-row range of CTUs c and c+1, a row runs two or three CTUs ahead of
   the row below. A range reaching back to c-1 would deadlock against the
   engines' own two-CTU rule. Partition 3's progress unit has no eviction hold
   logic at all.

   *Example.* With W = 30, partition 0 finishes row 0 with its pointer at 2.
   Engine 0's first write of row 4 evicts row 0's CTU 26 and is held until
   engine 1 has written the first block of row 1's CTU 27. At that point
   engine 1 reads row 0 only at CTUs 27 and 28.

5. **Opening-write drain hold.** Let an opening write to partition P sit in
   the port register in cycle p, two cycles after its handshake. P's tag
   register loads the new tag at the end of p. Both engine P's own port and
   the port of the row below check against copies one cycle old, so both
   see the old tag up to p+1. A read checked in cycle c is accepted in c+1,
   waits at most two cycles for its phase, reaches the partition in c+4 at
   the latest and reads the SRAMs at the end of c+5. So the last read checked
   against the old tag has passed the SRAMs by the end of p+6. The opening
   write enters P's write buffer at the end of p+1, and a drain in cycle d
   writes the SRAMs at the end of d+1, so any drain from p+6 on is safe. The
   hold starts from the port register: the top drives no ``wr_drain`` to
   partition P from p+1 to p+8, which leaves three cycles of margin over that
   bound. A drain in p can only take an older entry.

   Counted phase by phase, the least hold that works is four cycles (p+1 to
   p+4), and three are too few. The worst phase puts p+3 in phase 2. An
   own-row read checked in p+1 then reaches the partition in p+5, and a
   drain in p+4 would write the SRAMs at the end of p+5, a cycle before the
   read. The pipeline model, which tries every phase, finds the same four
   cycles (`Model checking`_). Its ``DRAIN_HOLD`` is the counter's load, and a
   load of n blocks ``wr_drain`` for n+1 cycles, because the opening write's
   own cycle also blocks the drain and the drain strobe is registered. So its
   passing load of 3 is four blocked cycles and its failing load of 2 is
   three. At the ports the bench agrees: an RTL copy with a hold of three
   cycles fails the own-row case and one with four passes. The design loads
   7 and so blocks eight cycles, four more than the least.

   The hold blocks every drain of P, not only the opening write's, and costs
   two or three of P's phase-0 cycles.

   *Example.* Engine 1 at row 5, CTU 12, reads from CTU 9 (three CTUs back)
   for the last block of CTU 12, then writes that block and, six cycles
   later, the first block of CTU 13, with its handshake in cycle t. CTU 13
   goes into CTU 9's slot, and the write sits in the port register in t+2. A
   read of CTU 9 presented in t+2 and checked in t+3 still sees the old tag.
   It is accepted in t+4 and can wait until t+7 for phase 1, with its SRAM
   access at the end of t+8. Without the hold, the opening write could be
   drained in t+3 and reach the SRAMs at the end of t+4, before the read's
   access. With it, the write is drained in t+11 at the earliest and the
   read returns CTU 9's data.

6. **Frame start.** A frame start resets the expected positions, clears the
   progress valid bits and clears every tag's valid bit, in the tag registers
   and in the read ports' copies in the same cycle. The eviction hold
   applies only to valid tags, so the previous frame's CTUs are never held.
   Software gives a frame start only when the block is idle.


Outbound buffer and AXI bursts
==============================

Every correct write is also sent to its engine's packer in the top, which
builds 256-bit beats (two blocks of luma or four blocks of chroma). A group is
the eight blocks z = 8g to 8g+7 of one CTU, two 8x8 quads side by side. Its
luma burst is four beats and its chroma burst two. The bursts are shorter when
the right quad lies outside the picture, and a group entirely outside the
picture has none. The exact format is in *suni-ibc interface*, section AXI4
write master.

AXI4 has no write interleaving, and one engine completes a four-beat luma
burst over 36 cycles at the full rate, so a burst is issued only when its last
beat is packed. Its earlier beats are stored in the outbound buffer, two
``fakeram_256x128`` holding the low and high 128 bits of each word (256 words
of 256 bits, one port). Each
engine has a 64-word region, split into eight group slots of eight words (four
luma beats, two chroma beats and two unused). A group takes the next slot of
its engine's ring when its first block arrives and frees it when the last
beats of both its bursts have been loaded into the W register.

Each packer has four 256-bit beat registers: a luma beat and a chroma beat
being filled for the SRAM, and the group's last luma and last chroma beats,
which wait in their registers for the write channel. If a last-beat register
still holds the previous group's beat when the next group completes its own
last beat, that beat is stored in the SRAM like the others. When the first
block of a beat is packed, the other lanes of that beat register are cleared
to zero, so every beat that is stored or sent is written whole. A burst that a
disable cuts short then carries zero bytes, without strobe, where blocks were
not received, and nothing is gated at the AXI pins.

.. list-table:: Outbound buffer accesses per engine and group at the full rate (48 cycles)
   :header-rows: 1

   * -
     - luma
     - chroma
     - total
   * - beats
     - 4
     - 2
     - 6
   * - beats stored and read back
     - 3
     - 1
     - 4
   * - SRAM accesses
     - 6
     - 2
     - 8
   * - last beat sent from a register
     - 1
     - 1
     - 2

Four engines then use 32 of every 48 cycles, two thirds of the single port,
and the AXI write channel is busy half the time. The port serves beat writes
first, with the engines taking turns and each engine's luma beat before its
chroma beat, so an engine with a beat to write is served within four cycles.
Reads for the write channel take the cycles left. The master offers newly
completed bursts, whose last beat sits in a register, ahead of stored ones,
and takes the engines in turn among equals. An early unit testbench of the
outbound buffer measured the port busy 66% of the cycles at the full rate with
four aligned engines, and 89% while a backlog drains. That testbench is not
kept in the repository and names no run, so the two figures cannot be made
again. The top's testbench measures the engines' intervals and the copy
latency at the full rate, not the port's load.

The copy latency is the time from the acceptance of a group's last block to
the handshake of the last beat of its luma or chroma burst. In the top
testbench's full-rate run (``+test=workload``: 1920x1080, every engine writing
one block every six cycles, the AXI slave always ready) it is at most 32
cycles for a luma burst and 16 for a chroma burst, and the testbench fails
that run if a burst takes longer. These bounds are the design's own figures in
that run, on the RTL as it stands, not a promise of *suni-ibc interface*,
which bounds neither the copies' latency nor their order. A last beat that
goes through the SRAM in place of its register costs the port a write and a
read, and the bursts queued behind it start later.

The W channel has no skid buffer. A beat that lands while W is stalled is
dropped and read again, and after a stalled cycle no new read starts until W
moves, so a long stall costs no SRAM cycles.

A packer signals room for one block at a time, for a single cycle, at most
once in three cycles and only when the next block fits however soon it comes.
It is not raised in the cycle after the port's accepted flag is set, nor in
the two cycles after a block arrives. A discarded write never reaches the
packer, so the room comes back once its flag has cleared, and the port is
never left without room for good. For a write accepted in cycle t, whose
position is decided in t+1, the packer can signal room again in t+3 after a
discard and in t+5 after a match, and the port takes the next write from t+4
or t+6. An engine writing at its full rate of one block every six cycles is
therefore taken at that rate, except that the outbound buffer's port can delay
a write by up to three cycles (*suni-ibc interface*, section Engine write
port). A faster burst of writes is held at the port. After the
engine's last block of the frame the packer no longer counts, and the port
takes the writes that it discards at most one every two cycles (*suni-ibc
interface*, section Engine write port). With the AXI slave stalled
completely, an engine's eight group slots are full after eight groups (64
blocks, about 384 cycles at the full rate). The engine's ``wr_ready`` then
stays low until a slot is freed. At most 1,000 bursts can be outstanding on
AXI.

At a disable, each packer sends its partial group as short bursts
(*suni-ibc interface*, section Enable, frame start and disable). The flush
starts four cycles after CTRL.enable falls, and each packer starts it only
once its port's accepted flag and ``port_valid`` are both low, so that neither
the input register nor the port register holds a write.
A write accepted in the cycle in which the write clearing CTRL.enable lands,
or in the next, reaches the packer two cycles later, and a flush that started
earlier could miss it. The block would then be lost, or would start a beat
that no burst sends, and STATUS.idle would never rise. STATUS.idle counts the
accepted flag and ``port_valid`` as a write held in the port.


Frame-store layout
==================

The frame store is tiled by CTU. CTU (row, column) starts at frame base +
(row x W + column) x 6144, where W is the picture width in CTUs. Its 6 KiB hold
the luma as 16 bytes per block in z-scan order (4 KiB), then the chroma as 8
bytes per block (2 KiB).

The frame base is 4 KiB aligned, so every CTU starts at 0 or 2048 modulo
4 KiB. Luma bursts are 128 bytes at 128-byte aligned offsets and chroma bursts
64 bytes at 64-byte aligned offsets, so no burst crosses a 4 KiB boundary.
With a base that is only 32-byte aligned (0x80_0000_0020, say) the last luma
burst of CTU 0 would cross one.


Registers
=========

The registers sit in ``clk``'s domain and are reached from the AHB-Lite port
through a request and acknowledge bridge. The fields, access types and reset
values are in *suni-ibc interface*, section Registers.

.. list-table::
   :header-rows: 1
   :widths: 15 22 63

   * - offset
     - register
     - use
   * - 0x00
     - CTRL
     - enable, frame start
   * - 0x04
     - PIC_SIZE
     - picture width and height in 8-sample units
   * - 0x08
     - FRAME_BASE_LO
     - frame base bits 31:12
   * - 0x0C
     - FRAME_BASE_HI
     - frame base bits 39:32
   * - 0x10
     - POWER
     - clamp enable, partition restart, partition clock enable
   * - 0x14
     - STATUS
     - idle, write position errors, AXI write error
   * - 0x20 to 0x2C
     - PROGRESS0 to 3
     - last committed block of each engine


Power
=====

The package switches VDD_IBC off while the chip encodes camera video. The top
stays on VDD. The power intent (UPF) has one always-on domain on VDD and one
switchable domain on VDD_IBC holding the four partitions, with isolation in the
top and no level shifters, since both rails are at the same voltage.

Every partition output passes an AND gate in the top, at the partition's pins,
whose other input is NOT clamp, where clamp = POWER.clamp AND NOT
``test_mode``. The clamp register is itself a scan flop, and without the
``test_mode`` term it would cut all sixteen partition chains during shift
whenever it held 1. Shift is a partitions-on mode.

Left to the flow, synthesis merges the AND gates into the response
multiplexers and the repairs buffer the partition outputs, so the gates are
kept as AND2 cells, fixed in rows along each partition's pin edge before
placement, and the nets from the pins to them are kept from every repair (run
*suni_ibc clamp rows*). The engine write port's input register
(`Engine write port`_) gives the write-port paths that failed in the earlier
clamp trials a cycle of their own. In run *release 1.0* the clamp check of our
own found each of the 1,564 partition outputs read by its clamp alone, the
farthest 3.443 um from its pin.

Each partition's clock passes its own clock gate, enabled by POWER.clock_enable,
so the clock can run through a restart. The partition's ``rst_n`` comes from a
flop in the top that is low while the core reset or POWER.restart is asserted.
The clamp, the restart and the clock enable are three separate bits, because a
synchronous restart needs a running clock. An earlier plan derived the gate
enable from the clamp and restart bits, which held the restart with the clock
stopped and let random ``wr_done`` and response pulses through when the clamps
opened.

The top's bookkeeping of a partition (credits, position queue, tags) must stay
in step with the partition whatever POWER holds, because a frame start resets
neither. So the top stops draining a partition while POWER.clamp is set or
POWER.clock_enable is clear, and the last drain's ``wr_done`` still reaches it:
the clamps read a copy of the clamp bit that sets three cycles after it (and
clears one cycle after it), and the clock gates stop two cycles after the clock
enable clears (and start at once). A stopped partition holds its last
``wr_done``, so the top counts a ``wr_done`` only in the cycle after a gated
edge, a write only when the partition's clock takes it, and a restart only when
the partition's clock takes it.

Power-down is disable, wait for idle, clamp, restart, clock off, rail off.
Power-up is rail on, clock on, restart held for its minimum length, restart
off, clamps off, enable, frame start. The register steps are in
*suni-ibc interface*, section Power sequence. The reset values (clamp on,
restart on, clock enabled) make a chip reset with the rail up restart the
partitions too. A reset with the rail off keeps the clamps and the restart on
but starts the partition clocks into unpowered partitions, so software then
clears the clock enable and waits for the rail.

A four-state simulation of power-down and power-up on the final netlist, with
the partition outputs forced unknown while off, must show no unknown at the
block's outputs or in always-on flops.


IR drop budget
==============

The specification's limit is 3% static drop on each rail at 1.25 times the
power of the full-rate workload. The drops of the two levels add, so we share
the limit between them. A partition fed from its own M6 pins is expected to
drop about 0.2% at the workload's power (the final partition drops 0.17%, run
*release 1.0*), which we round up to 0.375% at 1.25 times the
power. The top, from the
bumps through M9, M8 and M7 down to the partitions' pins, gets the remaining
2.625%. Static drop scales with power, so at the workload's own power, which is
what the analysis uses, the limits are 0.3% in the partition and 2.1% in the
top.

.. list-table::
   :header-rows: 1

   * - level
     - at 1.25 times the workload power
     - at the workload power
   * - partition
     - 0.375%
     - 0.3%
   * - top
     - 2.625%
     - 2.1%
   * - sum
     - 3.0%
     - 2.4%

SRAM power is counted as 2 mW for each ``fakeram_256x64`` and 3.5 mW for each
``fakeram_256x128``. At the full rate we estimated about 45 mW a partition (24 mW
of it in the macros) and 25 mW in the top. The sign-off's workload gives 61.9 mW
a partition and 277.7 mW for the whole block, four partitions included (run
*release 1.2*; 278.8 mW in run *release 1.0*). The top's drop with the bumps as
sources is 0.53% on VDD, 1.55% on VDD_IBC and 0.72% on VSS, and the partition's
0.17% (runs *suni_ibc partition straps* and *release 1.2*). The sum of both
levels at 1.25 times the power is 0.67% on VDD, 2.15% on VDD_IBC and 1.12% on
VSS, within the 3%. With
M7 straps every 10.8 um over the partitions VDD_IBC had dropped 2.33% (run
*make signoff from a clean build*): the analysis takes each partition's
current at the centres of its M6 pin shapes, and from there it ran along the
pins to vias up to 5 um away. The straps every 2.7 um over the partitions
(section `Layers and power grid`_) brought it under. These rest on abstract
SRAM models and are estimates.


Cells and area
==============

The planned figures were estimated before synthesis, and the measured ones
follow under `Measured`_. The specification's total is about 104,000 placed
cells and 50 macros (4 x 12 + 2).

.. list-table:: Planned figures (estimates)
   :header-rows: 1
   :widths: 34 33 33

   * -
     - partition (each)
     - top
   * - standard cells
     - 22,000
     - 16,000
   * - main items
     - write buffer, about 1,700 flops at depth 8
     - about 1,600 clamps (4 x 391 outputs), repeaters of the 450 um routes
   * - macros
     - 12 ``fakeram_256x64`` (16.72 x 42 um), 8,427 um2
     - 2 ``fakeram_256x128`` (16.72 x 84 um), 2,809 um2
   * - standard-cell area
     - about 3,000 um2 after synthesis, 3,600 to 3,900 um2 on the final layout
     -
   * - outline
     - about 24,000 um2, 201 x 118 um
     - die of about 452 x 377 um
   * - pins
     - 242 in, 391 out
     - 2,293

Partition utilization, measured by the project's own script as standard-cell,
tap and macro area over the core on the final layout without fill, must be
53%. The plan sized the partition from an expected 3,000 um2 of synthesized
cells, plus 20 to 30% for scan flops (0.073 um2 more per flop), the clock
tree, about five hold buffers on each of the 888 SRAM inputs and repair, which
gave about 24,000 um2 (201 x 118 um). The outline was then fixed from a trial
run, not from the synthesized area, as below.

SLVT cells may be at most 25% of all cells, and LVT is unrestricted. The bank
select path is the one most likely to want SLVT.

Measured
--------

The partition was synthesized at three write-buffer depths, and then placed at
depth 10 in the run *ibc_window trial placement*. Cell counts include neither
the SRAMs nor the taps, and the cell area excludes the SRAMs.

.. list-table:: Measured at first synthesis (run *ibc_window trial placement*)
   :header-rows: 1

   * - ``WRITE_BUFFER_DEPTH``
     - standard cells
     - registers
     - cell area (um2)
   * - 6
     - 9,638
     - 2,399
     - 1,421
   * - 8
     - 11,079
     - 2,804
     - 1,634
   * - 10
     - 12,598
     - 3,210
     - 1,850

.. list-table:: Partition at depth 10 after placement (run *ibc_window trial placement*)
   :header-rows: 1

   * - figure
     - value
   * - standard cells
     - 14,699, with 1,249 taps and 12 SRAMs
   * - standard-cell area
     - 2,252 um2
   * - SLVT share
     - 0.2% of cells
   * - core
     - 200.232 x 102.06 um, 20,436 um2
   * - utilization
     - 52.4% placed, 52.8% after routing
   * - setup at SS, placed
     - WNS +161.8 ps, TNS 0
   * - hold at SS, placed
     - +10.0 ps

Synthesis then turned enables of 16 bits or more into clock gates, as the
requirements ask for clock gating throughout (run *ibc_window clock gating*).
At depth 10 the partition has 202 gates for 3,159 of its 3,210 register bits.

.. list-table:: Partition at depth 10 with clock gating, routed (run *ibc_window clock gating*)
   :header-rows: 1

   * - figure
     - value
   * - standard cells
     - 7,403 at synthesis, 10,524 on the layout (1,153 of them hold buffers)
   * - standard-cell area
     - 1,993 um2
   * - utilization
     - 51.2%
   * - setup at SS, hold at FF
     - +114.7 ps, +11.9 ps
   * - drop VDD / VSS
     - 0.17% / 0.17% (limit 0.3%)

So the partition is about a third of its planned 22,000 cells. The read path
is narrow. It serves one read a cycle, decodes every select a stage early and
selects with single AND-OR levels. The largest item is the write buffer,
10 x 202 flops, and clock gating took away the hold multiplexer that each of
its flops needed in this library. Utilization fell to 51.2% because the
outline was fixed before clock gating, so the outline was sized again at RTL
freeze, to 53.06% (run *ibc_window resized outline*).

The top's first synthesis gave 53,355 cells. Its outbound buffer was then
rewritten from 32,882 cells and 8,863 flops to 17,109 cells and 5,421 flops.
With clock gating and the registered check copies the whole top synthesizes to
25,636 cells with 10,269 registers and places at 36,104 cells (run *suni_ibc
local check copies*), about 1.6 times the planned 16,000. The main item is the
packers' beat registers, four engines with four 256-bit registers each (4,096
flops). The top of run *suni_ibc port skew repair* had 53,395 cells (that of
run *release 1.0* places 56,484), because the clock tree, 15,354 hold
buffers (6,891 after the tree, mostly on the scan paths, 92 on the global
routes and 8,371 in the last repair on the routed design, which keeps 20 ps of
hold at every path) and the repairs come on top (run *suni_ibc port skew
repair*). With four partitions of 10,622 cells, the block places 95,883 cells,
against about 104,000 planned.

The engine write port then gained its input register (`Engine write port`_)
and the packer cleared the lanes of a new beat. The input register adds 214
bits and a flag flop to each of the four write ports, and the port register
lost its 192 data bits, which the partition reads from the input register. The
top now synthesizes to 27,863 cells with 10,357 registers and places at 49,953
cells, 10,425 of them hold buffers (6,855 after the tree, 1,778 on the global
routes and 1,792 in the routed repair, which keeps 5 ps of hold in hand and 15
ps more at the ports only). With four partitions of 10,460 cells the block
places 91,793 cells against about 104,000 planned (run *make signoff from a
clean build*). With the denser M7 straps over the partitions (`Layers and
power grid`_) the placement moved and the setup repair on the global routes
kept a buffering pass: the top places 56,484 cells, 10,887 of them hold buffers
and 6,214 buffers of that pass, and the block 98,324 (run *release 1.0*).
Release 1.1 recovered the top's repairs (run *suni_ibc area recovery trials*):
with estimates that follow the extraction rules, an SLVT clock tree, scan
chains ordered by clock net, delay cells for hold and no hold margin on the
outputs, the top places 45,213 cells, 4,130 of them hold buffers and delay
cells, with no buffer kept from the setup repair on the global routes, and the
block 87,053 (run *release 1.1*). Release 1.2's fixes add five registers and
some gates to the top, which synthesizes to 27,917 cells and places 43,767,
4,119 of them hold buffers and delay cells, so the block places 85,607 against
about 104,000 planned (run *release 1.2*). Neither level is padded or cut.

The specification's limits give the planned sizes as 44,000 cells for the
partition and 32,000 for the top, twice the estimates above, on purpose: the
size check allows 1.5 times the planned size, and synthesis settings alone move
a count by half. So the estimates stand as the plan, and the limits as its
ceiling.


Floorplan
=========

The partitions sit 2x2 inside four bands of top logic. In every copy the LEF's
west edge faces its own engine's edge of the die and the LEF's north edge faces
the die's north or south edge.

.. list-table::
   :header-rows: 1

   * - instance
     - position
     - orientation
     - LEF west edge faces
     - LEF north edge faces
   * - ``u_window0``
     - north-west
     - N
     - west (engine 0)
     - north
   * - ``u_window1``
     - south-west
     - FS
     - west (engine 1)
     - south
   * - ``u_window2``
     - south-east
     - S
     - east (engine 2)
     - south
   * - ``u_window3``
     - north-east
     - FN
     - east (engine 3)
     - north

All partition signal pins sit on the two outer edges near their shared corner.
Own traffic (writes, ``wr_drain``, own reads and responses, ``wr_done``, 413
pins) is on the LEF west edge, on M4, above the south row of SRAMs. Neighbour
reads and responses, clock, reset and scan (220 pins) are on the LEF north
edge, on M5, from the west corner.

Partition outline
-----------------

The twelve SRAMs stand upright along the two inner edges, with their pin
edges to the west. Six luma banks form one row along the LEF south edge, each
with a 3 um pin channel on its west side. Three columns of two stand on the
LEF east edge, flush with the north edge. The outer two hold the four chroma
banks and the inner one the last two luma banks. The macro's pins are small
M4 shapes flush with its M4 obstruction, so only a horizontal M4 wire reaches
them. A trial with the south row turned by 270 degrees failed at global
routing for that reason.

The row needs 6 x (16.72 + 3) um and the columns 3 x 16.72 + 2 x 3 um, with
at least 6 um between them, 180.48 um in all. The outline is 185.004 x
106.65 um (3426 sites by 395 rows), because at 1.73:1 it lets the top reach
1.2:1 with every band at its content size (`Die size`_). The extra 4.5 um
widens the gap between the row and the columns to 10.5 um. The row pieces left
in that gap are shorter than the tap rule allows, so they are dropped. The
area of 19,731 um2 is that of the earlier 200.232 x 98.55 um outline, which
was sized at RTL freeze from a routed trial (378 rows at 51.2%, scaled to
53%), and the final layout uses 52.96% (run *ibc_window three columns*). The
west edge above the south row has 64 um for the 413 own pins, which need
about 40 um at two M4 tracks a pin.

Bands
-----

Each band is sized from what it holds and what crosses it. The cell areas
below are those of the routed top of run *suni_ibc port skew repair*.

.. list-table::
   :header-rows: 1

   * - band
     - size
     - holds
     - crosses it
   * - north
     - 92 um
     - the two outbound SRAMs (84 um tall, which sets the band), the AXI and
       AHB pins, the packers, the AXI master, the register file and the
       progress counters, about 6,200 um2 of cells
     - partition 3's neighbour responses to engine 0 and partition 0's to
       engine 1
   * - west, east
     - 20 um
     - the engine port units with their port registers and response muxes,
       and the clamps of the partitions' own pins, about 850 um2 of cells a
       side
     - the 905 engine pins of each side, and the neighbour responses of the
       row above running along the band
   * - south
     - 35 um
     - the 25 x 25 um monitor keep-out and the clamps of partitions 1 and 2
     - partition 1's 193 response and 15 request signals to and from engine
       2, in the 10 um above the keep-out (about 360 M4 and M6 tracks)

The outbound SRAMs stand at the two ends of the north band, flush with the
top of the core. The low half stands at the west end facing east and the high
half at the east end facing west, each over its outer partition's edge. A pair
back to back at the centre, as first planned, made a wall across the band that
every east-west net had to cross, and the top then missed the slew limit on 60
pins and missed setup by 14.8 ps (run suni_ibc routed repair). Standing at the
top of the core, they leave rows below them for the clamps of the partitions'
north-edge pins. The AXI pins stay at the middle of the north edge, because
the placer keeps the AXI write data registers in the middle of the band
either way. Engines 0 and 1 sit on the west edge with engine 0 in the north
half, and engines 2 and 3 on the east edge with engine 3 in the north half.

The long routes are neighbour traffic. Partition 1's neighbour pins are near
the die's south-west corner and serve engine 2 on the east edge, and partition
3's are near the north-east corner and serve engine 0 on the west edge. Each is
about 420 um, with no logic but the clamp and a 2:1 response mux. Partitions 0
and 2 serve engines 1 and 3, which sit on their own edges.

Every partition output has its clamp, one AND2 gate, in a strip of rows just
outside the partition's halo along its pin edge, in the order of the pins.
The clamps are fixed there before global placement, and the nets from the pins
to them are kept from every repair, so nothing but the clamp reads a pin while
VDD_IBC is off. The clamp check measures each pin-to-clamp distance on the
final layout against 10 um.

The channels between partitions are 10 um wide (the specification allows 12 at
most). They hold no cells, have no rows and carry no signal traffic in this
plan. They carry the VDD_IBC mesh, which is one piece across the four
partitions.

Die size
--------

The outline follows from the partition's abstract and the bands:

* width = 20 + 2 x 185.004 + 10 + 20 = 420.0 um,
* height = 35 + 2 x 106.65 + 10 + 92 = 350.3 um.

1.2:1 needs 420.36 um, so the west and east bands grow to 20.196 um on the
site grid, and the die is 420.4 x 350.4 um (1.200:1). The earlier 2:1
partition of 200.232 x 98.55 um gave a die 450.5 um wide but only 334.1 um
high, so the south band had to grow from 35 to 76.41 um of empty rows, into
which the placer spread units whose north-south nets then ran along the
vertical channel (run suni_ibc clamp bands).

.. list-table:: Die areas
   :header-rows: 1

   * - level
     - outline
     - area
     - goal in the specification's limits
   * - partition ``ibc_window``
     - 185.004 x 106.65 um
     - 19,731 um2
     - at most 19,760 um2
   * - top ``suni_ibc``
     - 420.4 x 350.4 um
     - 147,308 um2
     - at most 169,200 um2

Layers and power grid
---------------------

Partitions route M1 to M6 and the top M1 to M7, so over a partition the top has
only M7, which is vertical. M8 and M9 carry power only. The partition grid is
M1 and M2 rails with M5 and M6 straps, and its M5 straps cross the SRAMs' M4
power pins. No via joins a strap to an SRAM's power pin within 50 nm of the
SRAM's signal pin column, because the router ends each pin wire at the pin's
edge and such a via's M4 pad would stand closer than M4's 40 nm spacing (run
*suni_ibc DRC marker places*). The M6 straps are the partition's supply pins. M7 straps bring
VDD_IBC and VSS down to them, 0.544 um wide with a VDD_IBC and a VSS strap
every 2.7 um, and VDD and VSS to the bands every 10.8 um. Every milliampere of
a partition enters through the vias where the M7 straps cross its M6 pins, and
the top's signals use about 5% of the M7 tracks over the partitions, so the
straps there take 40% of the tracks (run *suni_ibc partition straps*). M9 and M8 form a mesh under
the bumps, VDD_IBC over the whole partition region (channels included) and VDD
beyond it, with VSS throughout.

Bumps lie on a 50 um grid placed so that one bump sits at the centre of the
monitor keep-out. That bump belongs to the monitor and feeds nothing of ours.
Over each partition the bumps of its middle column carry VSS and the other
four VDD_IBC, and all others carry VDD and VSS in a checkerboard. On the
420.4 x 350.4 um die the grid holds 63 bumps. A checkerboard over the
partitions too gave three VDD_IBC bumps each, and the VDD_IBC drop at the top
came to 2.19% against its 2.1% (run *make signoff from a clean build*, first
attempt).

.. list-table:: Bumps
   :header-rows: 1

   * - net
     - bumps
   * - VDD
     - 19
   * - VSS
     - 27
   * - VDD_IBC
     - 16 (4 over each partition)
   * - monitor
     - 1

The single VDD_IBC mesh spreads the partitions' current, and the share of
VDD_IBC among the bumps over the partitions is set from the first IR run on
the floorplan.


Clocking
========

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - func, func_off
     - shift
     - feeds
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - the top's registers, the outbound SRAMs and, through one clock gate
       each, the four partitions
   * - ``hclk``
     - 2.5 ns, asynchronous to ``clk``
     - 10 ns
     - the AHB-Lite slave side of the bridge only

Setup is closed at the slow corner (SS, 0.63 V, 100 C), and hold at the slow and
fast corners, with 30 ps setup and 8 ps hold uncertainty. Timing uses 5%
derates, early and late, on cells and nets, and 10% on instances that have only
a typical view (the SRAM macros). The top's tree is balanced to the partitions'
insertion delay as their timing views give it.

The port budgets hold only where every register on a port path is clocked
within 50 ps of the tree's mean arrival. The tree is built on estimated wires,
and its longest branches come out slower once routed. After routing, the leaf
buffer above any port register that is more than 36 ps late at the slow corner
is taken out, where a tree buffer drives the net above it, and its registers
hang on that net (run *suni_ibc port skew repair*).

The modes are ``func`` (partitions on), ``func_off`` (partitions off and
clamped, a mode of the top only, where the clamps, the register port and the
AXI drain keep running) and ``shift``. The partition has ``func`` and ``shift``
only.

.. list-table:: Port budgets at the top (the specification's)
   :header-rows: 1

   * - ports
     - clock
     - outside delay
     - left inside
   * - engines (``eng0_`` to ``eng3_``)
     - ``clk``
     - 400 ps
     - 570 ps
   * - AXI4 (``axi_``)
     - ``clk``
     - 500 ps
     - 470 ps
   * - AHB-Lite (``ahb_``)
     - ``hclk``
     - 1.1 ns
     - 1.37 ns

Clock-domain crossings
----------------------

The reset pins ``rst_n`` and ``hresetn`` are asynchronous and reach only their
own two-flop synchronizers, each with a ``set_max_delay`` of 1.0 ns to the
first stage and no hold check. The only other crossings are in the AHB
bridge. The request (a level from ``hclk``'s
side) and the acknowledge (a level from ``clk``'s side) each pass a two-flop
synchronizer, and so does a "core in reset" flag into ``hclk``'s domain. The
address, write data and write flag are held stable while the request is high,
and the read data while the acknowledge is high, so they are qualified by the
synchronized handshake and need no synchronizer of their own. Each crossing
has a ``set_max_delay`` of 1.0 ns, ignoring clock latency, with its hold check
removed. The qualifier needs at least two destination cycles (2 ns on ``clk``'s
side, 5 ns on ``hclk``'s) to cross, so bounding the held bits to 1.0 ns keeps
them settled before they are used.

Partition port budgets
----------------------

The partition is timed on its own against budgets that follow from the top's
floorplan. Each partition port connects to a top register through top wire,
and for outputs also through the clamp and, for responses, the response mux.
The partition sees none of that, so its SDC gives the top's part as the outside
delay and leaves the partition the rest of the 970 ps (1.0 ns less the setup
uncertainty). Since every partition port is registered at the pin, the inside
paths are a clock-to-output or a pin-to-register path, which we expect to need
well under 300 ps. The same LEF serves all four copies, so each budget covers
the worst copy.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 12 36

   * - partition ports
     - LEF edge
     - outside
     - inside
     - why
   * - ``wr_valid``, ``wr_addr``, ``wr_data``, ``wr_drain``, ``own_valid``,
       ``own_x``, ``own_y``
     - west
     - 400 ps
     - 570 ps
     - driven by the own engine's port unit and the phase logic in the same
       band, within about 100 um
   * - ``own_rsp_valid``, ``own_rsp_data``, ``wr_done``
     - west
     - 400 ps
     - 570 ps
     - clamp, response mux and engine output register (or credit register) in
       the same band
   * - ``nbr_valid``, ``nbr_x``, ``nbr_y``
     - north
     - 600 ps
     - 370 ps
     - driven from engine (p+1)'s slot register, about 450 um away for
       partitions 1 and 3
   * - ``nbr_rsp_valid``, ``nbr_rsp_data``
     - north
     - 600 ps
     - 370 ps
     - clamp, response mux and a route of about 450 um to engine (p+1)'s
       output register
   * - ``rst_n``
     - north
     - 400 ps
     - 570 ps
     - from the top's restart flop next to the partition
   * - ``scan_in``, ``scan_out``
     - north
     - 400 ps
     - 570 ps
     - the chain ends are timed in ``func`` too, so that they are not
       unconstrained endpoints once the chains are stitched

In ``shift`` every port gets 40% of the 10 ns period (4.0 ns) outside.
``scan_en`` and ``test_mode`` are held constant by case analysis in both
modes. The minimum outside delay is 0 on every port. If the top's long routes
cannot meet their 600 ps, the remedy is a route register with the port check
moved into the sample cycle, not a smaller partition share.


Scan
====

Every flop is a scan flop, swapped in after the floorplan and stitched by
location after global placement, per clock domain, with no chain longer than
about 1,200 flops. ASAP7's ``SDFHx1`` has only a QN output, so the chains
invert at every flop, and the shift test expects the pattern inverted once per
flop along each chain. Clock gates are ``ICGx*`` cells with SE tied to
``scan_en``.

.. list-table::
   :header-rows: 1

   * - chains
     - where
     - clock
   * - 0 to 15 (4p + c)
     - chain c of partition p, through the top's clamps to ``scan_out``
     - ``clk``
   * - 16 to 24
     - top registers, nine chains
     - ``clk``
   * - 25
     - top registers
     - ``hclk``

The stitching shares the free chain ports out among the clocks in proportion
to their flops, and gives the clock with most flops the lowest indices, so
the ``hclk`` chain takes the last port, 25, beside the AHB pins.

A partition's four chains hold about 800 flops each (3,210 registers at
synthesis). The top had 10,269 flops at its floorplan, of which 101 are on
``hclk``. Seven ``clk`` chains held about 1,400 flops each, so the top got two
more scan ports, and its nine ``clk`` chains held 1,128 to 1,130 flops (run
suni_ibc second route). The write ports' input registers (`Engine write
port`_) add 860 flops, but the port registers lose their 768 data flops and
the packers four, so the top gains 88 ``clk`` flops. The nine ``clk`` chains
now hold 1,140 flops (one 1,136) and the ``hclk`` chain 101, within the limit
above (runs *make signoff from a clean build* and *release 1.0*).

SRAMs, clock gates and synchronizers sit behind wrappers. ASAP7's scan flops
have no asynchronous reset, so every flop that needs a reset value is reset
synchronously, and each reset pin passes its own two-flop synchronizer.


Resets
======

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 22 22 56

   * - reset
     - minimum
     - what it must cover
   * - ``rst_n``
     - 16 ``clk`` cycles, with both clocks running
     - 2 cycles of synchronizer, the partition restart (clock gate, restart
       flop, partition flops, about 4 cycles) and the "core in reset" flag
       flop and its crossing to ``hclk``'s side (1 cycle and 3 ``hclk``
       cycles, 8 ``clk`` cycles). That is about 11 cycles, and we give 16
   * - ``hresetn``
     - 8 ``hclk`` cycles, with both clocks running
     - 2 cycles of synchronizer, the request falling, ``clk``'s side dropping
       its acknowledge (about 1 ``hclk`` cycle) and the acknowledge crossing
       back (3 cycles). That is about 6 cycles, and we give 8
   * - partition restart (POWER.restart)
     - 8 ``clk`` cycles with the partition clock on
     - the top's restart flop, the partition's input register and one reset
       edge, 3 cycles, with margin. Software holds it far longer, since one
       register write alone takes several ``hclk`` cycles

The reset pins reach only their synchronizers, and every flop behind them is
reset synchronously. The synchronizer delays a reset by two cycles of its
clock. Every port that accepts transfers closes in the first cycle of the
synchronized reset (``wr_ready`` and ``rd_ready`` are ANDed with it), so a
transfer can still complete in the cycle in which ``rst_n`` falls and in the
next, and none is accepted while the logic behind the port is in reset. The
behaviour at the ports during and just after each reset is in *suni-ibc
interface*, section Resets at the ports.

Reset of ``clk``'s domain alone
-------------------------------

Every control flop of ``clk``'s domain takes its reset value. The registers
return to their reset values (the block disabled, the picture size and frame
base zero, the clamps, the restart and the partition clocks on, the error bits
clear). The phase counter, credits, tags, slot pointers, progress, expected
positions, packers, outbound buffer and AXI master return to empty. With
VDD_IBC up, the partitions restart as well, because their reset follows the
core reset and their clocks are enabled by the POWER reset value.

Reads in flight are dropped with no response, and writes not yet committed or
copied are lost. A burst in progress on AXI is abandoned, so the frame-store
interconnect must be reset with ``clk``'s domain. ``hclk``'s side keeps running,
ends any transfer in progress with an ERROR response and answers ERROR while
the core is in reset. After the reset, software must bring the partitions up,
enable the block and start a frame before the engine ports become ready.

Reset of ``hclk``'s domain alone
--------------------------------

The AHB slave and ``hclk``'s half of the bridge return to idle. A register
write whose request had already crossed to ``clk``'s side completes there, and
any other is lost, so a write in flight may or may not take effect. A read in
flight is dropped. ``clk``'s side completes its half of the handshake when it
sees the request fall. Everything else in ``clk``'s domain, the register
contents and the engine and AXI traffic included, carries on unchanged.

Partition restart alone
-----------------------

While POWER.restart is 1 and the partition's clock runs, the partition's
control flops are reset (its write buffer is emptied and its read pipeline
cleared) and the top resets its state for that partition (credits to full,
drain hold, the partition's tags invalid, the queue of positions awaiting
``wr_done``). With the clock stopped neither is reset. The SRAM contents are
not reset.
All engine ports are not ready. Reads to that partition in flight are answered
at their normal time with ``rsp_err`` and zero data. Used outside the power
sequence, while the block is enabled, a restart leaves that partition's window
and the affected rows' progress undefined until the next frame start.


Model checking
==============

The ordering protocol is model-checked in Murphi, ahead of the progress unit's
RTL, in two small models:

* ``ibc_messages``, the messages between the four engines, the progress
  counters, the slot tags with their rotating next-slot pointer, the write
  buffers with their credits and the eviction hold, in which a message that a
  state does not expect is an error;
* ``ibc_pipeline``, one partition with its own engine and the engine of the
  row below, cycle by cycle (write input register, position compare, port
  register with the tag write, port sample, check against one-cycle-old
  copies, acceptance, slot register, phase wait, partition input, SRAM, write
  buffer, ``wr_drain``, ``wr_done``, progress and credits), with only the
  stalls and bypasses that this document states.

The message model runs a picture 13 CTUs wide and 6 rows high, one block a
CTU, from the state that a previous frame leaves to the end of the frame. Six
rows reach the group change and the last row, and 13 keeps the rotating slots
apart from slot = CTU mod 4. Both models check ownership (a slot's data belongs to its
tag), data (every legal read returns the block written at that position in
this frame), order (commits in write order, responses in request order) and
deadlock (every frame completes). ``make model`` runs them outside CI.

The models follow this document's timing. The table gives the run of
``make model`` on four threads at commit 5fc23e5, which the models' own notes
record with the fault variants and the separate runs of the drain hold.

.. list-table:: ``make model``, four threads each
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - ``ibc_messages``
     - 1,056,282
     - 5,125,072
     - 50 s
   * - ``ibc_pipeline``
     - 10,695,685
     - 66,768,426
     - 182 s

``make model-faults`` runs twelve fault variants, and each is caught by its
own property. The pipeline model's ``DRAIN_HOLD`` is the load of the hold
counter, 7 as built, and times the hold as the RTL does. Because the tag
write's own cycle blocks the drain too and ``wr_drain`` comes from a flop, a
load of n keeps ``wr_drain`` low from p+1 to p+n+1, which is n+1 cycles. In
separate runs a load of 2 (p+1 to p+3) fails and loads of 3 and 4 pass, so
the least hold in the model is four cycles (p+1 to p+4). This is the hand
count of `Ordering protocol`_ (rule 5) and the testbench's result at the
ports, and the model's failing case is the same own-row read checked in p+1
with p+3 in phase 2. The model offers no drain and read in one phase, which
the rotation rules out, and its reads are checked against one-cycle-old
copies as the RTL's are. With live tags in place of the copies
(``LIVE_CHECK=1``) a load of 2 passes and 1 fails, so the copies cost
exactly one cycle.

What the models leave out:

* The message model has one read in flight in the whole block at a time, so
  two reads colliding in one cycle are left to the pipeline model.
* Own-row reads at c-2, reads outside the legal range, writes at wrong
  positions, the eviction hold's hardware timing, the outbound buffer and AXI
  are in neither model.
* With one block a CTU, starting and finishing a CTU are one event, so the
  message model's eviction hold releases one CTU later than the hardware, and
  the partial CTUs at the picture's edges are absent.
* The message model has a write buffer depth of 2 and merges the drain with
  its ``wr_done``. It starts from a previous frame's state, not from reset,
  and clears the tags at frame start as the RTL does.
* The pipeline model has a depth of 2, a single row of six CTUs and no picture
  edges, reset, restart or clamp. It leaves out the eviction hold, the block on
  opening writes two cycles apart and the outbound buffer's one write in six,
  and offers a write every two cycles, so it allows more than the design does.

The models' counterexamples give these testbench cases:

1. Old-tag read against an opening write. The opening write is accepted in
   t and sits in the port register in p = t+2. An own-row read of the CTU
   that it evicts is presented in p and checked in p+1, the last check that
   sees the old tag, and it returns the old CTU's block. With p+3 in phase 2
   the read waits longest for its phase and fails every hold that
   `Ordering protocol`_ (rule 5) finds too short. The neighbour read of the
   row below, with p+3 in phase 0, fails every hold shorter than three
   cycles. A mutant of the drain hold's length must fail the case.
2. Row below protected. Engine 0 writes CTUs 0 to 3 of row 0 before engine 1
   starts row 1, then offers the first block of CTU 4, which is held until
   engine 1 has written the first block of its CTU 1.
3. Group change. A picture of 13 or more CTUs (and one of 30) with six or more
   rows at the full rate, in which row 3 opens its CTU 4 without waiting for
   row 4 and the frame ends.
4. Last row. The last row belongs to engine 0, 1 or 2 and its writes are never
   held.
5. Frame start. Engine 0's first write of a new frame is accepted at once, and
   a read of a previous-frame CTU waits on progress, since the frame start
   clears the progress counters and the tags.
6. Row change with rotating slots. At 13 CTUs wide the write that opens row 4
   goes to slot 1 without a hold and evicts row 0's CTU 9.
7. Progress from ``wr_done`` only. A read of a block just accepted waits until
   its ``wr_done`` has advanced progress.
8. Read rate. With ``rd_valid`` held high, at most one acceptance in any three
   cycles.
9. Latency bound. Reads in each of the three phases, none waiting on progress,
   are answered after 8, 9 and 10 cycles.

The full list, with the variants and their state counts, is in *Ordering
protocol models*.
