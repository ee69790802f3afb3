suni_ibc clamp bands
====================

A fourth placement of kept clamps, after the three of run suni_ibc clamp trials. Synthesis kept the
four clamp instances as written (27,163 cells), a floorplan hook held each net from a partition
pin to its clamp out of every repair, and before global placement each partition's clamps were
grouped by runs of at most 6 um of pins along its edge and held to an inclusive region just outside
the partition's halo, 2.6 um deep (48 regions). The placer then spread the logic round clamps that
already stood at their pins. The outbound SRAMs were moved to the top of the core, because the
neighbour pins of partitions 0 and 3 lie under them and the 4 um gap of the centred SRAMs had no
rows. The files were at commits b03dd83, 2bf2b38 and b0315b9, and were taken back afterwards.

The clamps met their own check and the timing, and the sign-off failed on slew. The layout kept is
still the one of run suni_ibc port skew repair, and ``clamp_cells`` stays open.

Results
-------

.. list-table::
   :header-rows: 1

   * - layout
     - routed repair, setup and hold (flow)
     - clamp check
     - sign-off
   * - final layout (run suni_ibc port skew repair)
     - +21.5 ps, +20.6 ps
     - fails, 1,552 of 1,564 outputs
     - passes
   * - clamp bands kept to the end
     - +21.4 ps, +20.8 ps
     - passes, largest 6.264 um
     - placement fails: 103 clamps a few sites outside their regions
   * - clamp bands taken out once the placement is legal
     - +6.2 ps, +21.7 ps
     - passes, largest 6.033 um
     - electrical fails: 36 pins over the slew limit

The second layout failed the sign-off's placement check, which holds every member of a region to
its box::

    FAIL  placement    3 of 4 items passed, 66 s
            fail legal: check_placement: region placement (103): _30471_, _31797_ and 101 more

Later legalizing had moved those clamps a few sites out of their bands, so the regions were taken
out at the end of the placement stage. The third layout then passed 16 checks of the sign-off
(placement, equivalence, bench, crossings, coverage, parasitics, slack, corners, macros, rtl and
LVS among them) and failed ``electrical``::

    FAIL  electrical   10 of 19 items passed, 278 s
            fail slew/func/SS: 36 pins over; worst rebuffer10191/A 0.477 ns (at most 0.32), ...
            fail slew/func/TT: 31 pins over; ...
            fail slew/func/FF: 30 pins over; ...

The same counts stand in ``func_off`` and ``shift``. The run was stopped there, so ``clocks``,
``ir``, ``power`` and the DRC deck were not run on it. Its own checks: top floorplan pass, SLVT
11.9%, 57,055 cells with 16,103 hold buffers, and the four-state power and scan simulations pass.

Cause
-----

Every one of the 36 pins is the far end of a net of 210 to 222 um that runs straight down the
vertical channel, between x = 222 and 228 um, from a buffer at the north band's edge to one at the
south band's edge. No buffer can stand in the channel. The drivers are already BUFx10 to BUFx16f.
In the final layout only 5 nets run 150 um or more straight in the channel, here 95 do. The
placer had put ``u_progress1`` (all 349 of its named cells) and 83% of the engine 1 and engine 2
read ports into the south band, where the final layout has them in the north band with the other
counters. Their tag and progress copies then cross the channel.

The router's own extraction read these slews at 200 to 315 ps. The sign-off extracts with OpenRCX,
which leaves a straight wire as one resistor however long (3,471 ohm for the 183 um of M5 on
``net10162``), and read them 1.1 to 1.8 times higher, with the same total resistance and
capacitance (4.45 kohm and 55.9 fF against 4.43 kohm and 55.6 fF). The router's timer gives 477 ps
too when it reads the sign-off's SPEF, so the gap lies in the extraction alone.

What was tried
--------------

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - the 302 nets of 150 um or more whose slew passed 160 ps moved to M6 and M7 in the routed
       repair
     - 16,200 router markers, taken back
   * - the 52 nets within 5% of the limit in an OpenRCX extraction moved to M6 and M7
     - their M7 runs broke into pieces of 4 to 14 um joined on M6, the router's own slew misses
       rose from 1 to 29, and 45 nets stayed over 304 ps in OpenRCX
   * - all 342 nets whose pins span more than 150 um north to south held to M6 and M7 ahead of
       global routing
     - 171 slew misses in the router's timing, 192 nets over 304 ps in OpenRCX; stopped
   * - progress counters and control held to the north band
     - the outbound buffer went to the south band; placement -222.5 ps
   * - register port, control, counters and outbound buffer held to the north band
     - the engine ports and the crossbar went to the south band; placement -663.9 ps
   * - as above, with each engine port held to its half of the west or east band
     - placement -2,016.4 ps

The placement figures are the worst setup slack after the placement repair, against +45.7 ps in the
final layout and -54.4 ps with the clamp bands alone. Every region that held a group of units
changed where the placer put all the others.

Limit and what stays
--------------------

What limits the kept clamps is the placement. The clamps at the pins change the arrangement of the
top's units, and so far each arrangement that kept timing also sent north-south traffic down the
vertical channel, where the sign-off's extraction reads its slews far above the flow's. Keeping the
channel free of that traffic needs the units pinned to their bands with the timing held, which the
regions above did not do.

The routed repair now ends with an OpenRCX extraction of the routed DEF
(``flow/scripts/rcx_extract.tcl``) and warns of every net within 5% of the slew limit there, so that
such a layout shows before the sign-off. It changes nothing in the layout. The final layout was
built again with it from the floorplan, and its routed DEF is the same byte for byte as the one
built from commit 2aadc95. On it the warning names 3 nets between 304 and 320 ps. The whole
sign-off ran on it again, DRC included, with 13 threads in 37 minutes::

    PASS  electrical   19 of 19 items passed, 316 s
    PASS  drc          3 of 3 items passed, 2234 s
    SIGNOFF PASS suni_ibc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are those of run suni_ibc port skew repair (setup +19.5 ps, hold +20.0 ps, port skew
49.3 ps, 278.1 mW), and flat timing, the netlist simulations, the drop at 1.25 times power and
the hand-off give the same results as there.
