suni_ibc clamp trials
=====================

Synthesis merges the clamp AND gates into the response multiplexers, and the repairs buffer the
partition outputs. In the final layout (run suni_ibc port skew repair) 1,004 of the 1,564
partition outputs reach a buffer or a merged response gate, so always-on cells have floating
inputs while VDD_IBC is off. We tried to keep every clamp as a cell of its own at its pin, with
nothing else on the net from the pin. Three placements of the clamps were tried, each from
synthesis to the routed repair, and trial 2 repeats the first with the port skew repair. None
met both timing and the slew limit, so the layout keeps the merged clamps and the miss stays open
(``clamp_cells`` in ``signoff/pending``).

The changes common to every trial:

* synthesis keeps the four clamp instances as written (``set_dont_touch`` on ``u_clamp0`` to
  ``u_clamp3``), which gives one ``AND2x2`` for each output, 27,163 cells against 25,659 by the
  synthesis's own count;
* a floorplan hook finds each output's clamp, fails if the output reaches anything else, and
  holds the net from every repair (``setDoNotTouch``).

Every partition output then reached exactly one AND2 input. The layouts were judged by the
router's own timing after the routed repair, and the clamp check of our own
(``scripts/check_clamps.py``, at most 10 um from pin to clamp).

.. list-table::
   :header-rows: 1

   * - trial
     - clamp placement
     - setup, hold after the routed repair (flow)
     - slew misses
     - clamps over 10 um (largest)
   * - 1
     - moved beside their pins after global placement, then legalized
     - -14.1 ps, +5.6 ps
     - 1
     - 23 (19.1 um)
   * - 2
     - as 1, with the port skew repair of the routed repair
     - -13.5 ps, +6.1 ps
     - 1
     - 23 (19.1 um)
   * - 3
     - left to the placer
     - +20.9 ps, +21.1 ps
     - 923
     - 940 (330 um)
   * - 4
     - fixed on free sites beside their pins before global placement, released after it
     - -26.2 ps, +19.9 ps
     - 7
     - 6 (13.4 um)

The same layout without kept clamps reads +21.0 ps and +22.5 ps with no slew miss (run suni_ibc
outbound SRAMs at the band ends).

Trials 1 and 2 failed on the engine 1 write port paths (``eng1_wr_blk`` into
``u_engine1.u_write.successor_z`` and two clock gate enables). Moving 1,564 cells after the
timing-driven placement displaced the logic that stood beside the partition pins. The first
routes of global routing, before its own iterations, overflowed by 301,889 tracks against
192,636 without kept clamps (1,281 against 1,433 after them). Left to the placer (trial 3),
timing closed, but the clamps stood far from their pins and their unbuffered nets broke the slew
limit. Fixed beside the pins before placement (trial 4), the clamps held their sites while the
rest was placed, and at least 200 endpoints failed in the router's timing. Among them were the
engine 1 write paths and the outbound SRAMs' write data.

What limits the clamps is the margin of the engine 1 port paths, which set the top's worst
setup slack in the layout that these trials started from (+6.6 ps at the sign-off, run suni_ibc
outbound SRAMs at the band ends). Any larger change of the top's placement uses it up. A
registered compare in the engine write and read ports would give those paths a cycle of their
own. That is an architecture change, and it was not tried.

A fourth placement held the clamps to bands at their pins while the cells were spread. It met the
clamp check and the timing, and failed the sign-off's slew limit on nets along the vertical channel
(run suni_ibc clamp bands).
