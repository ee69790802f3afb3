============================
suni-ibc integration notes
============================

``suni_ibc`` is a hard macro for ASAP7 at 1.0 GHz. It holds four copies of the
hardened partition ``ibc_window`` (``u_window0`` to ``u_window3``), which run on
the switchable rail VDD_IBC, and the top logic around them on the always-on rail
VDD. The chip sees four engine ports, an AXI4 write master, an AHB-Lite register
port, clock, reset and scan pins, and bumps on three supply nets. These notes
are for placing the block in the chip and closing its timing and power there.
They describe the layout as built in run *release 1.2*. Its partition, floorplan,
pins, bumps and grid are those of run *release 1.0.1*, which equals run *release
1.0* but for 165 supply vias inside the partition, so figures of those named for
either run hold here. Release 1.1 changed the top's layout scripts (runs *suni_ibc
area recovery trials* and *suni_ibc flat setup*), and release 1.2 synthesized and
laid out the top again with them from its fixed RTL: its timing, clock, power
and drop figures are named for run *release 1.2*. The ports and
registers are in *suni-ibc interface*, and the design behind them in *suni-ibc
specification*.


Placement
=========

Outline
-------

The block is a rectangle with its origin at the lower-left corner of its own
die. Every coordinate below is in um from that corner. The partitions sit 2x2
inside four bands of top logic, with 10 um channels between them that hold no
cells. The north band holds the two outbound SRAMs at its ends and the AXI and
AHB logic between them.

.. list-table:: Outline (run *release 1.0*)
   :header-rows: 1

   * - item
     - size
   * - top outline
     - 420.4 x 350.4 um, 1.2:1
   * - partition outline
     - 185.004 x 106.65 um
   * - west and east bands
     - 20.196 um each
   * - south band
     - 35.1 um
   * - north band
     - 92 um
   * - channels between partitions
     - 10 um

The partition corners follow from the bands and channels. They are given here to
0.1 um, because the partitions are snapped to the routing grid when they are
placed, and the DEF holds the exact corners. Each copy turns its LEF west edge,
where its own engine's traffic enters, to its engine's side of the die.

.. list-table:: Partitions
   :header-rows: 1

   * - instance
     - place
     - orientation (DEF name)
     - x range
     - y range
     - LEF west edge faces
   * - ``u_window0``
     - north-west
     - R0 (N)
     - 20.2 to 205.2
     - 151.8 to 258.4
     - west, engine 0
   * - ``u_window1``
     - south-west
     - MX (FS)
     - 20.2 to 205.2
     - 35.1 to 141.8
     - west, engine 1
   * - ``u_window2``
     - south-east
     - R180 (S)
     - 215.2 to 400.2
     - 35.1 to 141.8
     - east, engine 2
   * - ``u_window3``
     - north-east
     - MY (FN)
     - 215.2 to 400.2
     - 151.8 to 258.4
     - east, engine 3

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the north and
south edges, one on every fourth routing track (0.192 um apart). Each group
starts at an anchor and runs away from it, lowest bit first. The full list, with
the position and order of every pin, is the pin order file of the hand-off
(``suni_ibc_pins.csv``), written from the final DEF.

.. list-table:: Pin groups (positions along the edge, run *release 1.0*)
   :header-rows: 1
   :widths: 10 22 18 50

   * - edge
     - group
     - span (um)
     - order
   * - west
     - engine 1
     - y 15.1 to 101.7
     - from the south: read request, response, write data, then the write
       controls (``wr_valid``, ``wr_ready``, ``wr_row``, ``wr_ctu``,
       ``wr_blk``) at the north end
   * - west
     - engine 0
     - y 191.8 to 278.4
     - from the north: write controls, read request, response, write data at
       the south end
   * - east
     - engine 2
     - y 15.1 to 101.7
     - as engine 1
   * - east
     - engine 3
     - y 191.8 to 278.4
     - as engine 0
   * - north
     - partition 0 chains 0 to 3
     - x 30.2 to 31.5
     - ``scan_in`` and ``scan_out`` in pairs
   * - north
     - top ``clk`` chains 16 to 24, ``test_mode``, ``scan_en``, ``rst_n``,
       ``clk``
     - x 169.1 to 173.1
     - from the west, chains 24 down to 16, then ``test_mode``,
       ``scan_en``, ``rst_n`` and ``clk``
   * - north
     - AXI4
     - x 177.1 to 243.1
     - AW, W (``wdata``, ``wstrb``, ``wlast``), then B
   * - north
     - AHB-Lite with ``hclk``, ``hresetn`` and chain 25
     - x 247.3 to 264.4
     - ``hclk``, ``hresetn``, address phase, write data, chain 25, read data
       and response
   * - north
     - partition 3 chains 12 to 15
     - x 388.9 to 390.2
     - pairs, chain 15 at the west end
   * - south
     - partition 1 chains 4 to 7
     - x 30.2 to 31.5
     - pairs
   * - south
     - partition 2 chains 8 to 11
     - x 388.9 to 390.2
     - pairs, chain 11 at the west end

So the engines of one edge sit at its two ends and never meet in the middle, and
the clock root pin is as close to the four partition clock pins as the north
edge allows. The chip's engines should face their own groups. Engine wiring that
crosses the die to the other edge would run over the block, which the chip
cannot do (`Layers`_).

Monitor keep-out
----------------

A 25 x 25 um keep-out sits at the middle of the south edge (x 197.7 to 222.7,
y 0 to 25) for the chip's monitor. It holds no cells and no rows, no top
wiring on M1 to M7 and no pins, and the M8 and M9 mesh stays 1 um clear of it.
The monitor's own bump sits at its centre (`Bumps`_). The hand-off abstract
leaves the keep-out open on every layer, so the chip can place the monitor
there and reach it from its bump through M8 and M9. Everywhere else the
abstract obstructs M1 to M7 and the implant layers across the outline.

Layers
------

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - layers
     - in the block
     - left to the chip
   * - M1, M2
     - cell rails, and signal routing on M2 in the partitions and the top
     - nothing
   * - M3 to M6
     - signal routing of the partitions and the top, power straps on M5
       and M6 (the partition's M6 straps are its supply pins)
     - nothing
   * - M7
     - top signal routing (the only top signal layer over a partition,
       vertical), power straps (VDD over the bands, VDD_IBC over the
       partitions, VSS throughout)
     - nothing
   * - M8, M9
     - power mesh only, under the bumps. VDD_IBC straps cover the whole
       partition region with its channels, VDD straps the rest, VSS
       throughout
     - no signals. Supply reaches the block through its bumps on the M9
       straps, which are the abstract's supply pins

The chip routes no signal across the block on any layer. On M8 and M9 the
abstract has no obstruction, only the mesh as pin shapes of ``VDD``,
``VDD_IBC`` and ``VSS``, so that the chip's tools can reach every strap where a
bump lands. The space between the straps is free in the abstract, but it is
not free for the chip's own wiring: the chip may add only bumps and supply
connections of the same net onto the straps, and keeps everything else off M8
and M9 over the block, which carry power only.

Bumps
-----

Bumps are 16 um pads on a 50 um grid anchored at the centre of the monitor
keep-out, so columns fall at x = 10.2 + 50k and rows at y = 12.5 + 50k (nine
columns, seven rows). Over each partition the bumps of its middle column
carry VSS and the other four VDD_IBC. Every other bump carries VDD or VSS in a
checkerboard. The assignment is
committed as the bump list that the floorplan step generates and the hand-off
carries as ``suni_ibc_bumps.csv``.

.. list-table:: Bumps by rail (run *release 1.0*)
   :header-rows: 1

   * - net
     - bumps
     - where
   * - VDD
     - 19
     - over the bands
   * - VSS
     - 27
     - 19 over the bands, 2 over each partition (its middle column)
   * - VDD_IBC
     - 16
     - 4 over each partition
   * - monitor
     - 1
     - centre of the keep-out (210.2, 12.5), feeds nothing in the block

In the map below north is at the top. D stands for VDD, S for VSS, I for VDD_IBC
and M for the monitor, and a digit names the partition under the bump.

.. list-table:: Bump map, centres in um
   :header-rows: 1

   * - y, x
     - 10.2
     - 60.2
     - 110.2
     - 160.2
     - 210.2
     - 260.2
     - 310.2
     - 360.2
     - 410.2
   * - 312.5
     - S
     - D
     - S
     - D
     - S
     - D
     - S
     - D
     - S
   * - 262.5
     - D
     - S
     - D
     - S
     - D
     - S
     - D
     - S
     - D
   * - 212.5
     - S
     - I0
     - S0
     - I0
     - S
     - I3
     - S3
     - I3
     - S
   * - 162.5
     - D
     - I0
     - S0
     - I0
     - D
     - I3
     - S3
     - I3
     - D
   * - 112.5
     - S
     - I1
     - S1
     - I1
     - S
     - I2
     - S2
     - I2
     - S
   * - 62.5
     - D
     - I1
     - S1
     - I1
     - D
     - I2
     - S2
     - I2
     - D
   * - 12.5
     - S
     - D
     - S
     - D
     - M
     - D
     - S
     - D
     - S


Power
=====

Supplies and domains
--------------------

VDD and VDD_IBC share one voltage, 0.63, 0.70 and 0.77 V at the slow, typical
and fast corners, over the common ground VSS. VDD feeds the top logic, the
isolation clamps, the partitions' clock gates and the outbound SRAMs, and stays
on. VDD_IBC feeds the four partitions and is switched by the package. The block
holds no power switch.

The power intent is the UPF of the hand-off (``suni_ibc.upf``).

.. list-table:: Power domains
   :header-rows: 1

   * - domain
     - elements
     - primary supply
   * - ``PD_TOP``
     - the top, everything outside the partitions
     - VDD, VSS
   * - ``PD_IBC``
     - ``u_window0`` to ``u_window3``
     - VDD_IBC, VSS (the partitions' own supply pins are named VDD and VSS)

.. list-table:: Power states
   :header-rows: 1

   * - state
     - VDD
     - VDD_IBC
     - VSS
     - timing mode
   * - ``partitions_on``
     - on
     - on
     - on
     - ``func``, ``shift``
   * - ``partitions_off``
     - on
     - off
     - on
     - ``func_off``

Every partition output passes one AND2 clamp in the top, at the partition's pin
edge, on VDD. The UPF describes them as four isolation strategies
(``iso_window0`` to ``iso_window3``) on the outputs of each partition, clamping
to 0, placed in the parent, enabled low by ``u_clampN/pass`` and built from
``AND2x2_ASAP7_75t_R``. The clamps already exist in the netlist, so a chip tool
that inserts isolation from the UPF must be told they are there, or it will add
a second gate. There are no level shifters (both rails share one voltage) and no
retention, because the partitions restart after power-up.

Power sequence
--------------

Software runs both sequences through the register port, with each register write
completed before the next. The steps and the value of POWER after each are in
*suni-ibc interface*, section Power sequence, and the POWER bits (``clamp``,
``restart``, ``clock_enable``) in its section Registers.

Power-down is disable (CTRL = 0), wait for STATUS.idle, then set the clamp, set
the restart and clear the clock enable (POWER = 0b011). Only then may the rail
drop. Power-up is the reverse once the rail is up: set the clock enable
(0b111), hold the restart, clear it (0b101), clear the clamp (0b100), then
write CTRL = 0x3 to enable and start a frame.

The one timed step is the restart, which must last at least its minimum length
(`Resets`_) with the partition clock running. A register write through the
bridge takes several ``hclk`` cycles, but the number of wait states is not
fixed, so the chip's software should not rely on it for that length. The rail's
own timing is the chip's. The block has no rail-good input, so software must
learn from the chip's power controller that VDD_IBC is up before power-up
continues, and must not let it drop before power-down step 5 has completed.

While the rail is off the engine ports stay not ready, reads in flight to a
clamped partition are answered with ``rsp_err``, and the register port and the
AXI drain work normally. The restart empties the partition's write buffer and
pipeline and the top's state for that partition, but not the SRAMs, so the
window holds nothing valid until the frame start at the end of power-up. A core
reset with the rail up lands at power-up step 3, because POWER resets to 0b111.
A core reset with the rail off leaves the same 0b111, so the clamps and the
restart hold but the partition clocks run into the unpowered partitions. The
chip's power controller must let software know after every core reset whether
VDD_IBC is up. If it is off, software writes POWER = 0b011 and goes on with
power-up only once the rail is up (*suni-ibc interface*, section Power sequence,
Core reset while VDD_IBC is off).

A POWER write outside these sequences while the block is enabled closes the
engine ports and leaves that partition's window and progress undefined. The top
stops draining a clamped or stopped partition, so software recovers with CTRL =
0, then POWER = 0b100, waits for STATUS.idle and writes CTRL = 0x3 (*suni-ibc
interface*, section Where requests meet).

The power-down and power-up simulation of the hand-off ran on the final netlists
of run *release 1.2* with each partition alone and all four switched
off. With all four off it reads POWER PASS, with no unknown at the block's
outputs and no always-on flop turned unknown.

IR drop
-------

The specification allows 3% static drop on each rail at 1.25 times the power of
the full-rate workload, from the bumps down. Both levels share it, and the
analysis runs at the workload's own power, so the limits there are 0.8 times
those at 1.25 times. The bumps are ideal sources in this analysis, so the 3%
leaves nothing for the package or for anything else above the bumps.

.. list-table:: Static drop
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - level
     - limit at 1.25 times
     - limit at the workload
     - rail
     - measured at the workload
   * - partition
     - 0.375%
     - 0.3%
     - VDD (VDD_IBC at the top)
     - 0.167% (run *ibc_window three columns*)
   * -
     -
     -
     - VSS
     - 0.171% (run *ibc_window three columns*)
   * - top
     - 2.625%
     - 2.1%
     - VDD
     - 0.53% (run *release 1.2*)
   * -
     -
     -
     - VDD_IBC
     - 1.55% (run *release 1.2*)
   * -
     -
     -
     - VSS
     - 0.72% (run *release 1.2*)
   * - sum
     - 3.0%
     - 2.4%
     -
     -

Each level keeps within its share. The sum of both levels at 1.25 times the
power is 0.67% on VDD, 2.15% on VDD_IBC and 1.12% on VSS, against 3% (run
*release 1.2*; 1.55%, 2.15% and 1.36% in release 1.1). The top's worst VDD point
is now the outbound SRAM ``u_sram_high`` and its worst VSS point a cell at (402.6,
84.2) um. In release 1.1 both were clock buffers in the east band, at 1.24% and
0.92%. Why the drops fell again with the new top was not traced. The
VDD_IBC figure is read at partition 0's supply terminal, where the analysis
takes the partition's current in from the M6 pins (*suni-ibc specification*,
section IR drop budget). The chip's own grid above M9 adds to these figures.

.. list-table:: Workload power
   :header-rows: 1

   * - item
     - power
     - run
   * - one partition
     - 61.9 mW
     - *ibc_window three columns*
   * - whole block, four partitions included
     - 277.7 mW (278.8 mW in release 1.0)
     - *release 1.2*


Clocks and timing
=================

Clocks
------

``clk`` runs the top's registers, the outbound SRAMs and, through one clock gate
each, the four partitions. ``hclk`` runs only the AHB-Lite slave side of the
register bridge and is asynchronous to ``clk``. Their periods in each mode, the
corners, the uncertainty and the derates are in *suni-ibc specification*,
section Clocking. Setup is closed at the slow corner and hold at every corner.

The top's tree balances each partition's clock pin by the insertion delay of the
partition's timing view. Inside the partition the registers are clocked 182 to
201 ps after its pin (run *ibc_window three columns*).

.. list-table:: Top clock tree (run *release 1.2*; release 1.1 in brackets)
   :header-rows: 1

   * - figure
     - value
     - limit
   * - ``clk`` latency, mean register arrival, SS
     - 446 ps (387 ps)
     -
   * - ``clk`` latency, TT
     - 358 ps (308 ps)
     -
   * - ``clk`` latency, FF
     - 311 ps (266 ps)
     -
   * - clock skew
     - 59.7 ps (58.8 ps)
     -
   * - port skew (port registers from the mean arrival), SS
     - 37.2 ps (38.4 ps)
     - 50 ps
   * - clock-pin slew
     - 49.5 ps (37.7 ps)
     - 60 ps at TT

The tree is built of SLVT buffers. With release 1.2's five more registers and
changed gates the flow built it with 677 buffers in place of 727, later by 59 ps
on average and with slower clock pins, from the same scripts (run *release
1.2*). Release 1.1 set itself a skew below release 1.0's 58 ps and a port skew
no worse than 32.6 ps, and missed both: a dozen
registers of engine 2's read unit behind one clock gate arrive last, and two
port registers on one leaf (engine 0's ``input_valid`` and a crossbar
``response_error``) stand furthest from the mean (run *suni_ibc area recovery
trials*). The port skew is within the sign-off's 50 ps, and the port budgets
hold with it. The sign-off sets no limit on the skew itself.

Balancing the chip's tree
-------------------------

The block's timing views carry its tree as the minimum and maximum clock-tree
arcs on ``clk`` and ``hclk``, written with no source latency, so the chip adds
its own. The chip's tree should treat the ``clk`` pin as a sink whose insertion
delay is the view's. It should reach the pin ahead of the chip registers that
drive and capture the engine and AXI ports by the block's latency at each corner
(table above). The block's registers and the chip's then share one edge, which
is the reference of the port budgets. A tree balanced to the pin instead clocks
the block's registers late by that latency, which takes as much setup from every
output path and as much hold from every input path. ``hclk`` is treated the same
way, and its tree is small.

Port budgets
------------

The outside delay of each port group, and what is left inside, are in *suni-ibc
specification*, section Clocking (table Port budgets at the top). The chip must
deliver its inputs and take the outputs within those budgets, counted from the
mean clock arrival at the block's registers at each corner, not from the clock
pin. The hand-off constraints name the register nearest that mean as the
reference pin. Every minimum delay is 0. The block therefore assumes that no
input changes before the reference edge, and that the chip's capturing registers
need no hold time after it. The budgets hold only while every port register is
clocked close to the mean, which the port skew limit above bounds.

The scan chain ends follow their clock's port budget in the functional modes,
the engine budget on ``clk`` and the AHB budget on ``hclk`` for chain 25, and
every port gets 40% of the period outside in ``shift``. The block was timed with
a ``BUFx4_ASAP7_75t_L`` driving every input and 10 fF on every output.

The layout steps keep 15 ps more hold at the input ports than the sign-off asks,
because the flow read them up to 15 ps better than the sign-off, and none at the
outputs, where the flow reads hold about 38 ps worse than the sign-off (runs
*suni_ibc area recovery causes* and *suni_ibc area recovery trials*). That
margin is set only in the flow, never in the sign-off or the hand-off
constraints.

.. list-table:: Sign-off slack
   :header-rows: 1

   * - level
     - setup, SS
     - hold, FF
     - run
   * - top, with the partitions by their views
     - +33.8 ps
     - +10.8 ps
     - *release 1.2*
   * - flat, both levels' netlists and parasitics
     - +41.8 ps
     - +12.0 ps
     - *release 1.2*
   * - partition
     - +160.2 ps
     - +12.5 ps
     - *ibc_window three columns*

The top's Liberty views agree with flat timing of the block within 8.4 ps of
setup and 6.9 ps of hold on every other port at every corner, the largest at
the slow corner (``make handoff`` in run *release 1.2*; 13.3 and 13.5 ps in
release 1.1). The tolerance of that comparison is
20 ps. It was set after the first reading at the slow corner, on a trial layout
before the final build, which differed by up to 15.7 ps.

``rst_n`` and ``hresetn`` carry no timing arc in the views. Both are
asynchronous and reach only their own synchronizers, and the block bounds that
path itself (one core period to the first stage) and signs it off. The chip
needs no timing constraint on the two pins and should declare them
asynchronous resets, so that its own checks do not ask for a related clock.
Only the reset lengths in section `Resets`_ must be met. Up to release 1.0 the
views gave both pins a false setup arc against the clock, because the timing
model drops the block's bound and then times them as data.

Clock-domain crossings
----------------------

All crossings are inside the block. The reset pins are asynchronous, and
otherwise only the register bridge crosses between ``clk`` and ``hclk``.

.. list-table::
   :header-rows: 1
   :widths: 32 18 50

   * - crossing
     - direction
     - scheme
   * - ``rst_n`` into the core reset synchronizer
     - pin to ``clk``
     - two flops
   * - ``hresetn`` into the AHB reset synchronizer
     - pin to ``hclk``
     - two flops
   * - bridge request
     - ``hclk`` to ``clk``
     - two flops
   * - bridge acknowledge, core-in-reset flag
     - ``clk`` to ``hclk``
     - two flops each
   * - address, write flag, write data
     - ``hclk`` to ``clk``
     - held from the request until the acknowledge, qualified by the
       synchronized request
   * - read data
     - ``clk`` to ``hclk``
     - held from the acknowledge until the next request, qualified by the
       synchronized acknowledge

Each crossing has a ``set_max_delay`` of 1.0 ns that ignores clock latency and
no hold check. A qualifier needs at least two destination cycles to cross (2 ns
on ``clk``'s side, 5 ns on ``hclk``'s), so the held fields have settled before
they are used. The chip has no timing relation to keep between ``clk`` and
``hclk`` at the block's pins, and should declare them asynchronous.

Exceptions
----------

.. list-table:: Exceptions in the block's constraints
   :header-rows: 1
   :widths: 34 16 50

   * - exception
     - modes
     - reason
   * - case analysis ``scan_en`` = 0, ``test_mode`` = 0
     - ``func``, ``func_off``
     - scan multiplexers on data, clamps under POWER.clamp
   * - case analysis ``scan_en`` = 1, ``test_mode`` = 1
     - ``shift``
     - scan multiplexers on the scan inputs, clamps open
   * - case analysis on the outputs of POWER.clamp and of its four copies
       (``clamp_copy``, one a partition, which the clamps read), holding the
       clamps set
     - ``func_off``
     - software leaves the clamp set before the rail drops, so partition
       outputs reach the top only as zeros and their paths end at the clamps.
       A case analysis does not pass a register, so each copy is held
   * - ``set_max_delay`` 1.0 ns with no hold check, from ``rst_n`` and
       ``hresetn`` to their synchronizers
     - all
     - asynchronous reset pins
   * - ``set_max_delay`` 1.0 ns with no hold check on the bridge crossings
     - all
     - asynchronous clocks, see above
   * - 10% derate on the SRAMs (5% on every other cell and net)
     - all
     - the SRAMs have a typical view only

There is no multicycle path and no false path inside one clock.


Resets
======

Both reset pins are active low and asynchronous at the pin, and each reaches
only its own two-flop synchronizer. Every flop behind them is reset
synchronously, so both clocks must run during a reset. The partitions' ``rst_n``
is not a chip pin. It comes from a flop in the top, low during the core reset or
while POWER.restart is set.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - reset
     - minimum
     - alone, it
   * - ``rst_n``
     - 16 ``clk`` cycles, both clocks running
     - returns every register and all of ``clk``'s domain to reset and
       restarts the partitions. Reads in flight are dropped, writes not yet
       committed are lost, and an AXI burst in progress is abandoned. The AHB
       port answers ERROR for a few ``hclk`` cycles after the pin rises
       (*suni-ibc interface*, section AHB-Lite port)
   * - ``hresetn``
     - 8 ``hclk`` cycles, both clocks running
     - returns the AHB slave and its half of the bridge to idle. A register
       write in flight may or may not take effect, and nothing in ``clk``'s
       domain changes
   * - POWER.restart
     - 8 ``clk`` cycles, partition clock on
     - resets the partition and the top's state for it. Its reads in flight
       are answered with ``rsp_err``, the SRAMs keep their contents

What each reset covers is in *suni-ibc specification*, section Resets, and the
behaviour at each port during and after a reset in *suni-ibc interface*, section
Resets at the ports. Because a burst can be cut off, the chip must reset the
frame-store interconnect, or at least the AXI slave, together with ``rst_n``.
After a core reset the engine ports stay closed until software has brought the
partitions up, enabled the block and started a frame.


Test
====

Every flop is a scan flop, stitched by location per clock domain. ASAP7's scan
flop has only an inverted output, so every chain inverts once per flop. The
clock gates take ``scan_en`` on their test enable, so every clock, the
partitions' included, runs during shift whatever POWER.clock_enable holds.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 16 38 10 36

   * - chains
     - where
     - clock
     - flops a chain
   * - 0 to 15
     - chain c of partition p is chain 4p + c, through the top's clamp on
       ``scan_out``
     - ``clk``
     - 801 to 803 (run *release 1.2*)
   * - 16 to 23
     - top
     - ``clk``
     - 1,141 (run *release 1.2*)
   * - 24
     - top
     - ``clk``
     - 1,133 (run *release 1.2*)
   * - 25
     - top, AHB side
     - ``hclk``
     - 101 (run *release 1.2*)

Shift runs both clocks at 100 MHz with ``scan_en`` and ``test_mode`` at 1, which
is the constrained ``shift`` mode. In the functional modes both are 0.
``test_mode`` also opens the clamps, since clamp = POWER.clamp AND NOT
``test_mode``. Without that term the clamp register, itself a scan flop, would
cut all sixteen partition chains whenever it held a 1. So every scan mode is a
partitions-on mode, and the chip's test controller must keep VDD_IBC up whenever
``test_mode`` is 1, or the open clamps pass the floating partition outputs into
the top.

No capture mode with ``test_mode`` at 1 and ``scan_en`` at 0 is constrained, and
capture is not simulated. No test patterns come with the block. Shift through
every chain, also with the clamp flops held at 1, was simulated on the final
netlists of run *release 1.2*: the partition's 4 chains in 2,414 shifts and the
top's 26 chains in 3,428, or 7,114 with the clamp flops held at 1.


Hand-off
========

``make handoff`` writes ``build/handoff`` and builds a missing final layout
first. For each level it collects the GDS, DEF, abstract LEF, Liberty and SPEF
at the slow, typical and fast corners, the netlist without physical-only cells,
the constraints of every mode (``func``, ``func_off`` and ``shift`` for the top,
``func`` and ``shift`` for the partition) and the pin order. The top adds the
UPF, the bump list and the logs of the power simulation. Every view is read back
by the tool that consumes it, and ``MANIFEST.tsv`` lists each file with its
size, checksum, the layout stage and source it came from, and the commit.

Each level's Liberty view is written in a timing session of its own, with only
that corner's libraries and parasitics loaded. With several corners in one
session the fast view would take the slow corner's clock-to-output and hide
hold misses at the chip. In the views of run *release 1.1* (the partition's are
unchanged in release 1.2, the top's were not read again) the smallest entry
of each clock-to-output table spans 143 to 213 ps at the fast corner, 186 to
281 ps at typical and 261 to 400 ps at slow for the partition (782 arcs), and
111 to 532, 144 to 632 and 205 to 815 ps for the top (2,368 arcs), so each
view carries its own corner's delays.

The read-back of the abstracts holds each against its DEF. The top's must leave
the monitor keep-out free of obstructions and pins on every layer and give every
M8 and M9 supply shape of the DEF as a pin shape of its own net, with no
obstruction over it and no signal wiring on those layers. The partition's must
have nothing on M7 to M9, which the top uses over it. The read-back of the top's
Liberty views fails on any arc on or from ``rst_n`` and ``hresetn``.

The hand-off constraints are the block's own, written out with the reference pin
of this layout, for timing the block from its netlist and parasitics. For the
chip, the Liberty views stand for the block, as described under `Clocks and
timing`_.


Estimates
=========

ASAP7's SRAMs come as abstract macros with a typical-only Liberty, so every
figure that involves them is an estimate:

* all timing through the 48 ``fakeram_256x64`` in the partitions and the two
  ``fakeram_256x128`` in the top, at every corner, with the 10% derate in place
  of real slow and fast views. The partition's bank select stage and the
  outbound buffer's read paths rest on it, and so do the views' arcs;
* all power, since the SRAMs are counted at a fixed 2.0 mW and 3.5 mW each
  whatever the traffic, and with it every drop figure;
* the SRAMs' layout, which the kit gives only as an abstract, so the DRC deck
  sees them only as their LEF pins;
* the simulations, which use the project's own models of the SRAMs.


Open items
==========

The sign-off's pending list is empty from release 1.0.1 on. Up to release 1.0
it held the top's DRC item at the pins of the partitions' SRAMs, which was taken
for a fault of the sign-off. It was the partition's own layout: where an M5
strap crossed an SRAM's supply stripe right beside its pin column, the via's
M4 pad stood 27 nm from the routed pin wires. The partition's grid now keeps
those vias off the pin column, and the top's DRC passes (run *suni_ibc DRC
marker places*). The SRAMs' real layout is in no GDS of the block, so the
chip's DRC with them merged is still the final check at their pin edges.

Other open points:

* Release 1.1 set itself targets beyond the specification's limits and missed
  two: the top's clock skew (below 58 ps) and its port skew (at most 32.6 ps).
  Release 1.2 reads 59.7 ps (0.9 ps more than release 1.1) and 37.2 ps. The port
  skew is within the sign-off's 50 ps, and the sign-off sets no limit on the skew
  itself (runs *suni_ibc area recovery trials*, *release 1.1* and *release 1.2*). Release 1.1's flat setup target, missed by
  the release's first cut, is met (run *suni_ibc flat setup*). The global routes of the top overflow in the west band's upper part
  (about 1,400 gcells at the first route), which the detailed router clears.
* A core reset taken while VDD_IBC is off is specified from the RTL in
  *suni-ibc interface*, section Power sequence. The clamps and the restart hold
  through the reset, and software clears the clock enable (POWER = 0b011) and
  waits for the rail. No simulation covers the case. A four-state run of a core
  reset with the partitions' outputs forced unknown while off has not been made.
* POWER's reset value stays 0b111, and we do not advise changing it to 0b011
  (clock stopped, clamps on, restart held) on the present evidence. With 0b111
  a reset with the rail off costs clock power until software's first write and
  corrupts nothing. With 0b011 a core reset with the rail up would no longer
  restart the partitions, because their synchronous reset would see no clock,
  which is the fault of *suni-ibc design review*, finding R6. Software would need
  one more write (power-up step 2) after every reset, and software that relies on
  0b111 and clears the restart at once would open partitions that were never
  restarted. The change would also mean an RTL change with its review, a bench
  update, new netlists and layouts, and a new sign-off. It is worth making only
  if the chip's own power analysis rejects the clocks into unpowered partitions,
  for example where software cannot write POWER soon after a reset.
* The VDD_IBC ramp and in-rush current have not been analysed.
* Scan capture is neither constrained nor simulated.
