===================
suni-ibc interface
===================

``suni_ibc`` has four engine ports, an AXI4 write master to the frame store, an
AHB-Lite register port, and its clock, reset and test pins. This document gives
what is seen at those ports and in the registers. The design behind it is in
*suni-ibc specification*.

The engine and AXI signals are synchronous to ``clk`` (1.0 GHz) and the AHB-Lite
signals to ``hclk`` (400 MHz, asynchronous to ``clk``). Cycles are ``clk``
cycles unless stated. Signals are active high unless their name ends in ``_n``
or ``n``.


Ports
=====

.. list-table:: Engine N (N = 0 to 3, prefix ``engN_``)
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - meaning
   * - ``wr_valid``
     - in
     - 1
     - write request
   * - ``wr_ready``
     - out
     - 1
     - write accepted in a cycle with ``wr_valid`` high
   * - ``wr_row``
     - in
     - 7
     - CTU row of the block
   * - ``wr_ctu``
     - in
     - 7
     - CTU column of the block
   * - ``wr_blk``
     - in
     - 8
     - z-scan index of the 4x4 block in its CTU
   * - ``wr_data``
     - in
     - 192
     - block samples (`Block format`_)
   * - ``rd_valid``
     - in
     - 1
     - read request
   * - ``rd_ready``
     - out
     - 1
     - read accepted in a cycle with ``rd_valid`` high
   * - ``rd_row``
     - in
     - 7
     - CTU row of the engine's current block
   * - ``rd_ctu``
     - in
     - 7
     - CTU column of the engine's current block
   * - ``rd_bx``, ``rd_by``
     - in
     - 4, 4
     - column and row of the current 4x4 block in its CTU (0 to 15)
   * - ``rd_bvx``
     - in
     - 10
     - horizontal block vector in luma samples, two's complement
   * - ``rd_bvy``
     - in
     - 8
     - vertical block vector in luma samples, two's complement
   * - ``rsp_valid``
     - out
     - 1
     - response, one cycle per accepted read, no ready
   * - ``rsp_err``
     - out
     - 1
     - the read was illegal, evicted or cut off by a clamp or restart
   * - ``rsp_data``
     - out
     - 192
     - block samples, zero when ``rsp_err`` is 1

Every engine input goes into a flop at its port before any logic, and
``wr_ready`` and ``rd_ready`` come from flops. Only the valid pins pass a gate
on the way, a single AND each:

* ``wr_valid`` AND ``wr_ready`` sets the write's accepted flag;
* ``rd_valid`` AND NOT ``rd_ready`` goes into the read sample register, which
  loads in every cycle, so a read is not checked again after its acceptance.

``rd_valid`` reaches no other flop. The port takes a read in every cycle in
which ``rd_ready`` is high without looking at ``rd_valid`` again, which relies
on the engine holding its request until then (`Engine read port`_). The other
engine inputs go straight to their first flop, whose load enable, where it has
one, comes from a flop.

.. list-table:: AXI4 write master (prefix ``axi_``)
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - meaning
   * - ``awvalid``, ``awready``
     - out, in
     - 1, 1
     - address handshake
   * - ``awaddr``
     - out
     - 40
     - burst start address
   * - ``awlen``
     - out
     - 8
     - beats minus one (0 to 3)
   * - ``wvalid``, ``wready``
     - out, in
     - 1, 1
     - data handshake
   * - ``wdata``
     - out
     - 256
     - beat data, byte j in bits 8j+7:8j
   * - ``wstrb``
     - out
     - 32
     - byte strobes
   * - ``wlast``
     - out
     - 1
     - last beat of a burst
   * - ``bvalid``, ``bready``
     - in, out
     - 1, 1
     - write response handshake
   * - ``bresp``
     - in
     - 2
     - write response

The AXI4 signals that never change are not ports. The integration ties
AWSIZE to 0b101 (32-byte beats), AWBURST to 0b01 (INCR) and AWID to 0, and sets
AWLOCK, AWCACHE, AWPROT and AWQOS as its system requires. All bursts use one
ID, so the slave returns write responses in burst order.

.. list-table:: AHB-Lite slave (prefix ``ahb_`` except ``hclk`` and ``hresetn``)
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - meaning
   * - ``hclk``
     - in
     - 1
     - AHB clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - AHB side reset, active low, asynchronous at the pin
   * - ``ahb_hsel``
     - in
     - 1
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - write when 1
   * - ``ahb_hsize``
     - in
     - 3
     - transfer size, only 0b010 (word) is supported
   * - ``ahb_hready``
     - in
     - 1
     - previous transfer on the bus has completed
   * - ``ahb_hwdata``
     - in
     - 32
     - write data
   * - ``ahb_hrdata``
     - out
     - 32
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - low to insert wait states
   * - ``ahb_hresp``
     - out
     - 1
     - 1 for ERROR

HBURST, HPROT and HMASTLOCK are not ports. Every beat of an AHB burst is
treated as a single transfer.

.. list-table:: Clock, reset and test
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz (100 MHz in scan shift)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - 1 in scan modes. It also opens the partition clamps
   * - ``scan_in``, ``scan_out``
     - in, out
     - 26, 26
     - chain 4p+c is partition p's chain c. Chains 16 to 24 are the top's
       ``clk`` chains and chain 25 its ``hclk`` chain. Every chain inverts
       once per flop


Block format
============

A write's ``wr_data`` and a response's ``rsp_data`` use the same 192-bit
format.

.. list-table::
   :header-rows: 1

   * - bits
     - content
     - sample at bit 0 of each byte
   * - 127:0
     - luma 4x4, raster order
     - sample (row i, column j) at bits 8(4i+j)+7 : 8(4i+j)
   * - 159:128
     - Cb 2x2, raster order
     - sample (i, j) at bit 128 + 8(2i+j)
   * - 191:160
     - Cr 2x2, raster order
     - sample (i, j) at bit 160 + 8(2i+j)

Samples are 8-bit unsigned. For a read whose top-left luma sample is at
picture position (x, y), the chroma is the 2x2 of each plane whose top-left
chroma sample is at (x div 2, y div 2), rounded down.


Picture and rows
================

PIC_SIZE gives the picture in 8-sample units. With Wpx = 8 x width and Hpx =
8 x height in luma samples, the picture has W = ceil(Wpx / 64) CTU columns and
H = ceil(Hpx / 64) CTU rows. Engine N encodes rows N, N+4, N+8 and so on below
H. A 4x4 block is inside the picture when its top-left sample is, which, since
the sizes are multiples of 8, means the whole block is. Within a CTU, blocks
are numbered in z-scan order: block (bx, by) has index z with bx in the even
bits and by in the odd bits (block (4, 2) is z = 24).


Engine write port
=================

The engine presents a block with ``wr_valid`` and holds it, unchanged, until a
cycle in which ``wr_ready`` is high. ``wr_ready`` is the AND of flops (the
port's flow state, the inverse of its accepted flag, its open state and the
synchronized core reset) and does not depend on the block being presented.
The port registers each accepted write and checks its position in the next
cycle, so ``wr_ready`` is low in the cycle after every acceptance and the port
takes at most one write every two cycles.

Until the engine's last block of the frame, the outbound packer spaces the
writes further. With a write accepted in cycle t, the next write is accepted
in t+6 at the earliest if the first was at the expected position, which is the
engine's full rate, and in t+4 at the earliest if it was discarded. A faster
burst is held. A write presented by t+6 after a match is accepted in t+6 unless
a condition below holds it. The outbound buffer's port can also delay it by up
to three cycles, while the port is busy with other engines' beats or with a
backlog left by AXI back-pressure. While no write is presented, ``wr_ready`` is
high at most one cycle in three, so a write presented later can wait up to two
cycles for it.

An engine writes its blocks strictly in order: its rows in turn, the CTUs of a
row from left to right, and the blocks of a CTU in z-scan order, leaving out
every block outside the picture. The port keeps the position it expects next,
which starts at (row N, CTU 0, z 0) at each frame start. An engine whose first
row N is not below H is after its last block from the frame start. An accepted write at
the expected position is stored in partition N's window and copied to the
frame store. An accepted write at any other position, or after the engine's
last block of the frame, is discarded, sets STATUS.write_error bit N and is
not copied.

*Example.* In a 1920 x 1080 picture (height 135 units, H = 17) the last CTU row
holds 56 lines. Engine 0's last row is row 16, where after block 167 the next
expected block is 176, because blocks 168 to 175 lie below line 1080.

``wr_ready`` is high only when all of these hold:

* the core is out of reset and CTRL.enable is 1;
* a frame start has been given since enable rose (`Enable, frame start and disable`_);
* POWER.clamp and POWER.restart are 0 and POWER.clock_enable is 1;
* partition N's write buffer has room;
* engine N's outbound packer can take the block, which it signals for one
  cycle at a time, at most once in three cycles and with the spacing above;
* the expected position is not being stepped over blocks outside the picture.
  The step takes a cycle for each aligned square of such blocks, at most nine,
  so after a write accepted in t it delays the next one to t+12 at the latest;
* no write was accepted in the previous cycle;
* if the next expected block opens a CTU (z = 0), that CTU's slot is not held
  for the row below (the eviction hold, *suni-ibc specification*, section
  Ordering protocol), and the port did not open a CTU in the last few cycles.
  A CTU has at least four blocks inside the picture, so at the six-cycle
  spacing this second condition never holds a write.

After the engine's last block of the frame, ``wr_ready`` depends only on the
first three conditions and on no write having been accepted in the previous
cycle. The write buffer, the packer and the eviction hold no longer count.
With the last block accepted in t, ``wr_ready`` rises in t+2 and stays high
while no write is presented. Further writes are taken at most one every two
cycles, and each is discarded and sets the error bit.

A block is committed when it has been written into the partition's SRAMs.
Engine N's progress (PROGRESS N) then moves to that block, and reads that need
it are let through (`Waiting and eviction`_).


Engine read port
================

The engine presents a read with ``rd_valid`` and holds it, unchanged, until a
cycle in which ``rd_ready`` is high. The port takes the read whenever
``rd_ready`` is high, without looking at ``rd_valid`` in that cycle, so a
request withdrawn before ``rd_ready`` would still be accepted and answered. An
assertion in the RTL checks that ``rd_valid`` is high in every cycle in which
``rd_ready`` is.

The request names the engine's current block (``rd_row`` r, ``rd_ctu`` c,
``rd_bx``, ``rd_by``), which is the block it is about to write, and a block
vector. The reference's top-left luma sample is at

* x = 64c + 4 rd_bx + rd_bvx
* y = 64r + 4 rd_by + rd_bvy

The port checks the request in the cycle after it is presented and raises
``rd_ready`` in the cycle after a check that lets it through. A read that must
wait on progress stays at the port with ``rd_ready`` low and is checked again
every cycle. ``rd_ready`` is the AND of flops (the check, the port's open state
and the synchronized core reset) and is never high in two of any three
consecutive cycles.

Timing
------

Cycle t is the first cycle in which a request is presented, d is the number of
cycles it waits on progress (0 for most reads) and w (0 to 2) is the wait for
the partition's phase.

.. list-table::
   :header-rows: 1

   * - cycle
     - at the port
   * - t
     - ``rd_valid`` high with the request
   * - t+2+d
     - ``rd_ready`` high, the read is accepted
   * - t+8+d+w
     - ``rsp_valid`` high for one cycle with ``rsp_err`` and ``rsp_data``

So a read that does not wait on progress is answered at most 10 cycles after
its first valid cycle, and one that waits adds exactly its wait. The next
request can be presented in the cycle after an acceptance, so a port that
always has a request ready takes one read every three cycles.

The wait w comes from a phase counter shared by all ports, which counts 0, 1,
2 in every cycle. A read whose reference row (y div 64, rounded down) is r-1
goes to its partition in the first cycle after acceptance with phase 2, and
every other read in the first with phase 1. The response follows five cycles
later. So the own-row responses of all four engines fall in cycles of one
residue modulo 3, and above-row responses in the next residue.

Responses come back in request order and have no ready: the engine takes each
in the cycle it arrives. ``rsp_err`` and ``rsp_data`` are zero in every cycle in
which ``rsp_valid`` is low.

Read legality
-------------

With CL = x div 64 and CR = (x+3) div 64 (the reference's left and right
CTUs) and R = y div 64 (its row), a read is illegal when any of these holds:

1. r mod 4 is not N, r is not below H, or c is not below W;
2. x < 0, y < 0, x+3 >= Wpx or y+3 >= Hpx;
3. (y+3) div 64 differs from R (the block crosses a CTU row);
4. R is neither r (own row) nor r-1 (row above);
5. for R = r, CL < c-3 or CR > c, or CR = c and the block holding sample
   (x+3, y+3) is not strictly before block (rd_bx, rd_by) in z-scan order;
6. for R = r-1, CL < c or CR > c+1.

An illegal read is accepted without waiting and answered at the normal time
with ``rsp_err`` = 1.

Waiting and eviction
--------------------

A legal read is checked against progress first. Let P = R mod 4 be the engine
that owns row R, and BR the block holding sample (x+3, y+3), that is
(R, CR, z of that block in CTU CR), which is the last block the read needs in
write order. The read waits at the port while engine P's progress is not
valid in this frame or is before BR, comparing (row, CTU, z) in that order. It
waits as long as that takes, with no time-out. The port compares against a
copy of that row's progress and tags taken one cycle earlier, so a read is
let through one cycle after the progress register has reached BR.

Let the write of BR be accepted in cycle t, with partition P's write buffer
otherwise empty. A read that waits only for that write is accepted in t+8 to
t+10, depending on the phase in which the write is drained. If the write opens
a CTU, it first waits until every read of the CTU that it evicts has passed
the SRAMs, and the read is accepted in t+16 to t+18. The write's position is
checked a cycle after its handshake (`Engine write port`_), which accounts for
one of these cycles.

Once progress has reached BR, the read looks for CTU (R, CL) among the four
CTUs that partition P holds. If it is there, the read is accepted and answered
with ``rsp_err`` = 0 and the data written at that position in the current
frame. If it is not, the CTU has been evicted, and the read is accepted and
answered with ``rsp_err`` = 1. A partition holds the last four CTUs that its
engine opened, across row changes.

*Example.* Engine 1 is at row 5, CTU 9, block (2, 3) and reads with block
vector (-57, -5). The reference is at (527, 327), in row 5, CTU 8, and its
bottom-right block is block z = 24 of CTU 8. The read is legal (own row, CTU 8
is within c-3 to c), waits until PROGRESS1 has reached (5, 8, 24), and is then
answered from CTU 8's slot.

Engine 0's reads of the row above go to partition 3, which holds engine 3's
rows. Engine 0 starts a row only when it has finished its previous one, by
which time engine 3's row above is far ahead, and engine 3's CTUs are never
held for engine 0. In practice these reads find their CTU evicted and are
answered with ``rsp_err``, so the engines' search should not use them.

An engine that has written the first block of CTU c+1 should not issue further
reads with ``rd_ctu`` = c. Such a read is still answered correctly, but its
above-row CTU may have been evicted, which gives ``rsp_err``.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a read of a block that has been accepted for writing but is not yet in
       the SRAMs, or of a CTU not yet opened
     - the read waits at the port until the block is committed, then returns
       the new data
   * - a read of a CTU that has been written and evicted
     - accepted, ``rsp_err`` = 1, zero data
   * - two engines reading one partition (engine p's own-row read and engine
       p+1's above-row read of partition p)
     - no conflict. Own reads use phase 1 and neighbour reads phase 2, and each
       gets its normal latency. Both may read the same block
   * - a read of the CTU that an opening write evicts, with the opening
       write accepted in cycle t, at the own engine's port or at the port of
       the row below
     - a read accepted up to t+4 returns the old CTU's data, because the
       opening write reaches the SRAMs only after every such read. A read
       accepted from t+5 on gets ``rsp_err`` = 1
   * - a write that opens a CTU whose slot is still needed by the row below
     - ``wr_ready`` stays low until the row below has written the first block
       of the next CTU (eviction hold). The held write is accepted 5 to 7
       cycles after that write's handshake, unless another condition holds
       it. Reads continue meanwhile. The engine of the row below must start
       CTU c once the row above has finished CTU c+2. An engine that waits
       for more deadlocks against this hold
   * - writes of different engines
     - independent. Each goes to its own partition, and their copies to the
       frame store may leave in any order
   * - writes offered faster than the port takes them
     - held at the port (``wr_ready`` low). The port takes at most one write in
       two cycles, and within a frame the packer spaces them further
       (`Engine write port`_)
   * - AXI back-pressure
     - blocks wait in the outbound buffer. An engine's writes stall
       (``wr_ready`` low) once the eight group slots of its 64-beat region are
       taken, after eight groups (64 blocks) with the slave stalled. Reads are
       not affected. The order of bursts on AXI is free
   * - CTRL.enable cleared while traffic runs (including in the middle of an
       eight-block group)
     - see `Enable, frame start and disable`_. Partial groups are sent with
       strobes for the blocks received
   * - a write to PIC_SIZE, FRAME_BASE_LO or FRAME_BASE_HI while STATUS.idle
       is 0
     - not defined
   * - a frame start while STATUS.idle is 0
     - not defined
   * - POWER.clamp or POWER.restart set while a read to that partition is in
       flight
     - the read is answered at its normal time with ``rsp_err`` = 1 and zero
       data
   * - POWER.clamp, POWER.restart or POWER.clock_enable changed while the
       block is enabled, other than as in `Power sequence`_
     - all engine ports go not ready. Reads in flight to a clamped, stopped
       or restarted partition get ``rsp_err``. That partition's window,
       credits and the progress of its rows are not defined until the block
       has been disabled, made idle and given a frame start. To recover,
       software writes CTRL = 0, then POWER = 0b100, reads STATUS until idle
       is 1 and writes CTRL = 0x3. A clamped or stopped partition's write
       buffer is not drained, so idle rises only after POWER = 0b100 has been
       written back
   * - a status bit set by hardware in the cycle that software clears it
     - the bit stays set
   * - a PROGRESS read while writes commit
     - the fields are sampled together in one cycle


AXI4 write master
=================

Every committed block is copied to the frame store. CTU (row, column) starts
at

  CTU base = frame base + (row x W + column) x 6144

where the frame base is FRAME_BASE_HI and FRAME_BASE_LO (4 KiB aligned). Within
a CTU, block z's luma is at CTU base + 16z (16 bytes, data bits 127:0, byte i
from bits 8i+7:8i) and its chroma at CTU base + 4096 + 8z (8 bytes, data bits
191:128, Cb then Cr).

The blocks z = 8g to 8g+7 of a CTU form group g (0 to 31), two 8x8 quads side
by side. Each group inside the picture gives one luma burst and one chroma
burst. The right quad (z = 8g+4 to 8g+7) can lie outside the picture, and the
bursts are then shorter. A group entirely outside the picture gives no burst.

.. list-table::
   :header-rows: 1
   :widths: 22 24 10 44

   * - burst
     - ``awaddr``
     - ``awlen``
     - beat k holds
   * - luma
     - CTU base + 128g
     - 3, or 1 if the right quad is outside
     - block 8g+2k in bytes 0 to 15, block 8g+2k+1 in bytes 16 to 31
   * - chroma
     - CTU base + 4096 + 64g
     - 1, or 0 if the right quad is outside
     - blocks 8g+4k to 8g+4k+3, 8 bytes each, in that order

Byte j of a beat is written at ``awaddr`` + 32k + j. Beats are always 32 bytes
and no burst crosses a 4 KiB boundary. ``wstrb`` is all ones, except in the
bursts that a disable sends for a partial group of n blocks (`Enable, frame
start and disable`_). Those have just enough beats for the blocks received
(n/2 luma beats and n/4 chroma beats, rounded up), and their last beat strobes
only the bytes of those blocks. The bytes of blocks not received are 0 and
have no strobe.

A group's bursts are issued once its last block inside the picture has been
accepted, or at a disable. Bursts of different groups and engines, and the
luma and chroma bursts of one group, may appear in any order. ``wdata`` beats
follow the order of the addresses, with no interleaving, and a burst's first
beat may be presented before its address is accepted, as AXI4 allows. Up to
1,000 bursts may be outstanding. ``bready`` is 1 except during the core reset
and in the first cycle after it. A response other than OKAY (``bresp`` not 0)
sets STATUS.axi_error. The data of that burst is not sent again, and nothing
else changes.

The payload outputs (``awaddr``, ``awlen``, ``wdata``, ``wstrb``, ``wlast``)
carry no value of interest while their valid is low, but never carry an unknown
after reset. Every ``wdata`` byte of every beat sent is defined.


AHB-Lite port
=============

The slave takes an address phase when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` (NONSEQ or SEQ) are high. IDLE and BUSY transfers get an OKAY
response with no wait state. Only word transfers are supported
(``ahb_hsize`` = 0b010 and ``ahb_haddr[1:0]`` = 0).

Each register transfer crosses to ``clk``'s domain and back, and its data phase
is extended with ``ahb_hreadyout`` low until ``clk``'s side has answered. The
number of wait states is not fixed, since it depends on two synchronizers, and
a bench must not rely on it. A write completes only after the register has
been written, so a following read returns the new value. ``ahb_hrdata`` is
valid in the cycle in which a read completes with OKAY and holds that value
until the next read completes with OKAY. An ERROR response leaves it
unchanged, and ``hresetn`` clears it to 0.

An ERROR response takes the usual two cycles (``ahb_hresp`` high with
``ahb_hreadyout`` low, then both high). These transfers get ERROR:

* a transfer with ``ahb_hsize`` other than 0b010 or with ``ahb_haddr[1:0]``
  not 0, which has no effect;
* every transfer while the core (``clk``'s domain) is in reset, and until the
  end of that reset has crossed to ``hclk``'s side, until at most five
  ``hclk`` cycles after ``rst_n`` rises;
* a transfer in progress when the core reset begins, whose write may or may
  not have taken effect before the reset cleared it. A read whose data had
  already crossed to ``hclk``'s side when the reset began completes with OKAY
  and that data, which is the register's value from before the reset.

The slave's reset follows ``hresetn`` through a two-flop synchronizer. While
it is active and no transfer is presented, ``ahb_hreadyout`` is 1 and
``ahb_hresp`` is 0. A transfer whose address phase falls in the ``hclk``
cycles just after ``hresetn`` rises, while the synchronized reset is still
active, is kept. It gets wait states until that reset has ended and then
completes normally, or with ERROR for a bad size or address or while the core
is in reset.

Word addresses that name no register read 0 and ignore writes, with OKAY.


Registers
=========

All registers are 32 bits. Unlisted bits read 0 and ignore writes. W1C bits are
cleared by writing 1.

.. list-table::
   :header-rows: 1
   :widths: 9 15 8 15 8 8 37

   * - offset
     - register
     - bits
     - field
     - access
     - reset
     - meaning
   * - 0x00
     - CTRL
     - 0
     - enable
     - RW
     - 0
     - the engine ports can become ready
   * -
     -
     - 1
     - frame_start
     - W
     - 0
     - writing 1 starts a frame. Reads 0
   * - 0x04
     - PIC_SIZE
     - 9:0
     - width
     - RW
     - 0
     - picture width in 8-sample units, 8 to 1016
   * -
     -
     - 25:16
     - height
     - RW
     - 0
     - picture height in 8-sample units, 8 to 1016
   * - 0x08
     - FRAME_BASE_LO
     - 31:12
     - base_low
     - RW
     - 0
     - frame base bits 31:12. Bits 11:0 of the base are 0
   * - 0x0C
     - FRAME_BASE_HI
     - 7:0
     - base_high
     - RW
     - 0
     - frame base bits 39:32
   * - 0x10
     - POWER
     - 0
     - clamp
     - RW
     - 1
     - partition outputs clamped to 0
   * -
     -
     - 1
     - restart
     - RW
     - 1
     - partitions held in restart
   * -
     -
     - 2
     - clock_enable
     - RW
     - 1
     - partition clocks running
   * - 0x14
     - STATUS
     - 0
     - idle
     - RO
     - 1
     - nothing in flight (below)
   * -
     -
     - 7:4
     - write_error
     - W1C
     - 0
     - bit 4+N: engine N made a write at an unexpected position
   * -
     -
     - 8
     - axi_error
     - W1C
     - 0
     - a write response was not OKAY
   * - 0x20 + 4N
     - PROGRESS N
     - 31
     - valid
     - RO
     - 0
     - engine N has committed a block in this frame
   * -
     -
     - 22:16
     - row
     - RO
     - 0
     - row of engine N's last committed block
   * -
     -
     - 14:8
     - ctu
     - RO
     - 0
     - CTU of that block
   * -
     -
     - 7:0
     - z
     - RO
     - 0
     - z-scan index of that block

STATUS.idle is 1 when no write is held in a port (its accepted flag or its
port register's valid set), a partition's write buffer, a packer or the
outbound buffer, no AXI burst is outstanding (its write response included),
and no read is in flight. A read waiting at a port before
acceptance does not count. PIC_SIZE values outside 8 to 1016 are not
supported. PIC_SIZE and FRAME_BASE may be written only between frames, while
STATUS.idle is 1.


Enable, frame start and disable
===============================

The engine ports become ready only when CTRL.enable is 1, the partitions are up
(POWER = 0b100) and a frame start has been given since enable last rose. A
frame start opens the ports only if enable is 1 after the same write, so
writing 0x3 to CTRL enables the block and starts a frame at once. A frame
start written with enable 0 still resets the frame state below but opens
nothing.

A frame start may be given only while STATUS.idle is 1. It sets every engine's
expected position to (row N, CTU 0, z 0), clears the PROGRESS valid bits and
leaves their row, ctu and z fields unchanged until the frame's first commit,
and empties every partition's list of CTUs, so that reads wait on the new
frame's writes. PIC_SIZE and FRAME_BASE take effect as soon as they are written, so
software changes them only between frames.

Clearing CTRL.enable disables the block:

* every engine port goes not ready, and the ports ignore ``wr_valid`` and
  ``rd_valid`` until the next frame start, so an engine may withdraw a request
  it was presenting;
* writes already accepted are committed and copied, and reads already accepted
  are answered normally;
* each engine's packer sends the bursts of its partial group, luma and chroma,
  with strobes only for the blocks received, and an engine with no partial
  group sends nothing more. It starts only once its port holds no write, so a
  write accepted while the port closes is part of the group;
* STATUS.idle rises once the last write response has arrived.

*Example.* Engine 2 has written blocks 40 to 44 of a CTU, five blocks of
group 5, when the block is disabled. It then sends a 3-beat luma burst at CTU
base + 640 with all strobes in beats 0 and 1 and the low 16 strobes in beat 2,
whose bytes 16 to 31 are 0, and a 2-beat chroma burst at CTU base + 4416 with
all strobes in beat 0 and the low 8 in beat 1, whose bytes 8 to 31 are 0.

Traffic resumes only after CTRL.enable is set again and a frame start is given.


Power sequence
==============

VDD_IBC, the partitions' rail, is switched by the package. The steps below are
register writes, each completed before the next.

.. list-table:: Power-down
   :header-rows: 1
   :widths: 10 40 50

   * - step
     - action
     - POWER after
   * - 1
     - write CTRL = 0 (disable)
     - 0b100
   * - 2
     - read STATUS until idle is 1
     - 0b100
   * - 3
     - set the clamp
     - 0b101
   * - 4
     - set the restart
     - 0b111
   * - 5
     - clear the clock enable
     - 0b011
   * - 6
     - let the rail drop
     - 0b011

.. list-table:: Power-up
   :header-rows: 1
   :widths: 10 40 50

   * - step
     - action
     - POWER after
   * - 1
     - wait until the rail is up
     - 0b011
   * - 2
     - set the clock enable
     - 0b111
   * - 3
     - keep the restart for at least 8 ``clk`` cycles with the clock running
     - 0b111
   * - 4
     - clear the restart
     - 0b101
   * - 5
     - clear the clamp
     - 0b100
   * - 6
     - write CTRL = 0x3 (enable and frame start)
     - 0b100

POWER resets to 0b111, so after ``rst_n`` with the rail up the sequence starts
at power-up step 3. While the partitions are off (POWER = 0b011, mode ``func_off``) the engine
ports are not ready and the AHB port works normally.

Core reset while VDD_IBC is off
-------------------------------

A core reset can arrive after power-down step 6, with the rail still off.
POWER then reads 0b111, as after any core reset. The reset only sets bits, and
power-down has already set the clamp and the restart, so both stay on in every
cycle before, during and after the reset. The partitions' ``rst_n`` stays low.
The clock enable, however, returns to 1, and from the fourth ``clk`` edge after
``rst_n`` falls (two for the synchronizer, one for the register, one for the
clock gate's latch) the four clock gates in the top drive ``clk`` into the
unpowered partitions at the full rate.

Nothing from the partitions reaches the top's flops or the block's outputs in
this state. Their responses, ``wr_done`` and scan outputs pass the clamps, and
while the restart is held the top also ignores their responses and
``wr_done`` and keeps its own state for them in reset. The engine ports are not
ready, ``rsp_valid``, ``rsp_err`` and ``rsp_data`` are 0, the AXI master is idle
with ``bready`` at 1 after the reset, and the AHB port answers ERROR for a few
``hclk`` cycles after ``rst_n`` rises (`AHB-Lite port`_) and then works
normally. This relies on ``test_mode`` being 0, because ``test_mode`` opens the
clamps whatever POWER holds and would pass the partitions' scan outputs to
``scan_out``.

The block has no rail-good input, so after every core reset software must learn
from the chip's power controller whether VDD_IBC is up. If it is off, software
stops the partition clocks and waits for the rail:

.. list-table:: Core reset with the rail off
   :header-rows: 1
   :widths: 10 40 50

   * - step
     - action
     - POWER after
   * - 1
     - wait until the AHB port answers OKAY after the reset
     - 0b111
   * - 2
     - clear the clock enable (write POWER = 0b011)
     - 0b011
   * - 3
     - continue at power-up step 1
     - 0b011

After step 2 the block is in the state that power-down leaves. If the rail
comes up before step 2, software starts at power-up step 3 instead and counts
the restart's minimum length from the time the rail is up. The restart must
never be cleared, nor the clamp, while the rail is off. Power-up step 5 would
then pass the outputs of an unpowered partition to the top.

If software leaves POWER at 0b111, nothing is corrupted. The cost is the power
of four clocks running into partitions that cannot use them, and the rail then
ramps with the partition clocks already running, which the documented power-up
avoids and which has not been simulated.


Resets at the ports
===================

The minimum reset lengths are in *suni-ibc specification*, section Resets. No
port accepts a transfer while the logic behind it is in reset. Each reset pin
passes a two-flop synchronizer, so the ports respond to a reset two cycles of
its clock after the pin changes. The engine ports close in the first cycle of
the synchronized core reset, so a transfer can still complete in the cycle in
which ``rst_n`` falls and in the next.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - ports
     - core reset (``rst_n``)
     - AHB reset (``hresetn``)
     - partition restart
   * - engine ``wr_ready``, ``rd_ready``
     - low from the first cycle of the synchronized reset
     - unaffected
     - low
   * - engine ``rsp_valid``
     - low, and reads in flight are dropped
     - unaffected
     - reads in flight to that partition are answered with ``rsp_err``
   * - AXI
     - ``awvalid``, ``wvalid`` and ``bready`` 0, ``bready`` from the first
       cycle of the synchronized reset. A burst in progress is abandoned, so
       the slave must be reset with the core
     - unaffected
     - unaffected
   * - AHB
     - ERROR for every transfer, and for a few ``hclk`` cycles after
       ``rst_n`` rises (`AHB-Lite port`_)
     - ``ahb_hreadyout`` 1, ``ahb_hresp`` 0. A transfer in progress ends
       with OKAY and may or may not have taken effect. A transfer started
       just after ``hresetn`` rises waits, then completes normally
     - unaffected
   * - after the reset
     - engine ports stay not ready until the power-up sequence from step 3,
       enable and a frame start
     - normal
     - engine ports return as the power sequence allows

A reset of ``clk``'s domain returns every register to its reset value. A reset
of ``hclk``'s domain changes no register, except that a write in flight may or
may not take effect.
