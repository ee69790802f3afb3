suni_ibc partition straps
=========================

The third attempt at the top's VDD_IBC drop, which stood at 2.33% against the top's 2.1% (run
make signoff from a clean build). The first two attempts changed the bumps over the partitions
(three VDD_IBC bumps each in a checkerboard: 2.19%; four, with the middle column VSS: 2.33%), so
the drop did not come from the bumps.

Cause
-----

The sign-off's analysis gives each partition its own run's power (61.9 mW, 88 mA at 0.7 V) and
takes that current at the partition's supply pins: for every pin shape of the abstract it makes a
terminal at the shape's centre and joins all of them to one node of the instance, whose voltage
is the reported figure. The abstract's VDD pin is twenty M6 straps, 0.288 um wide and 5.4 um
apart, each written as the whole strap and its two end pieces, so every strap takes its current
at three points: its middle and its two ends. The top reached the straps from M7 straps 10.8 um
apart, so from each of those points the current ran along up to 5 um of M6 pin (about 1.3 ohm
an um) to the nearest M6-M7 via. In the sign-off's current file of the clean build, the vias of
partition 0 next to its west end pieces carried up to 1.55 mA each and the M6 pieces between
them and the end pieces up to 1.86 mA, while vias far from any such point carried a few
microamperes. The 340 M6-M7 vias of each partition carry all of its current.

Trials at the floorplan
-----------------------

The VDD_IBC net reaches only the partitions, so its drop depends on the grid and the bumps alone
and can be judged right after the grid is built. Each trial ran the grid step of the flow on the
saved tap-cell stage with a changed M7 pitch over the partitions, wrote the DEF, and solved the
drop with the same OpenROAD build and the same settings as the sign-off (layer resistances, each
partition's 61.9 mW at its instance, the VDD_IBC feed points of ``signoff/suni_ibc.sources.toml``).
On the final layout of the clean build this gave 2.33%, the sign-off's figure, to the last digit.
The scratch script is not part of the project.

.. list-table::
   :header-rows: 1

   * - M7 over the partitions
     - share of the M7 tracks there
     - VDD_IBC drop at the floorplan
   * - 0.544 um every 10.8 um (clean build)
     - 10%
     - 2.33%
   * - 0.544 um every 5.4 um
     - 20%
     - 1.85%
   * - 0.544 um every 2.7 um
     - 40%
     - 1.65%
   * - 1.088 um every 5.4 um
     - 40%
     - 1.55%

The top's signals use little M7 over the partitions: of the 136.3 mm of M7 wire in the clean
build, 6.7 mm lies over them. The straps of 0.544 um every 2.7 um were chosen: the same width and
vias as before, so no new spacing case for the deck, and 60% of the M7 tracks left free over the
partitions (commit 0fcc450).

The routed trial
----------------

The top was laid out again from its floorplan with the new grid (the same netlist and partition
views as the clean build, on eight threads; a second layout on six threads logged the same repair
and routing figures at every stage) and got the whole
sign-off of the top. Every check passed but ``record`` (cell area and wire length moved more than
2% from ``runs/signoff.csv``, which the next recorded run rewrites) and the DRC tool row::

    FAIL  ir           3 of 4 items passed, 2607 s
            fail pending/drop/VDD_IBC: nothing fails under the pending row suni_ibc:ir:drop/VDD_IBC:
            remove the row
    OPEN  drc          3 of 4 items passed, 4231 s
            fail rule/M4.S.2: 8 of 'Min. horizontal spacing between M4 : 40nm' at (188.52, 79.79) ...

.. list-table::
   :header-rows: 1

   * - figure
     - clean build (M7 every 10.8 um)
     - M7 every 2.7 um
   * - drop VDD / VDD_IBC / VSS
     - 0.53% / 2.33% / 1.34%
     - 0.53% / 1.55% / 0.65%
   * - both levels at 1.25 times the power, VDD_IBC
     - 3.12% (fails 3%)
     - 2.15% (passes)
   * - setup at SS, hold at FF
     - +27.5 ps, +10.4 ps
     - +13.9 ps, +10.7 ps
   * - port skew, clock latency, clock-pin slew
     - 24.0 ps, 500 ps, 49.4 ps
     - 32.6 ps, 516 ps, 41.9 ps
   * - placed cells, cell area
     - 49,953, 7,923 um2
     - 56,484, 8,322 um2
   * - hold buffers (after the tree, on the global routes, routed)
     - 10,425 (6,855, 1,778, 1,792)
     - 10,887 (7,244, 2,130, 1,513)
   * - buffers of the setup repair on the global routes
     - 0
     - 6,214
   * - power
     - 279.2 mW
     - 278.8 mW
   * - overflow at the first global route
     - 556 gcell edges
     - 1,744 gcell edges
   * - wire length (M7)
     - 1,138,766 um (136,329 um)
     - 1,170,788 um (142,964 um)

The grid changes the placer's estimate of the routing room, so the whole placement moved. The
global routes then overflowed more, almost all in the vertical direction in the west band (1,665
of the 1,744 tracks there, against 528 of 556 before; the channels and the area over the
partitions hold 12). The setup repair on the global routes started from about the same slack as
before (-273 ps against -278 ps) but this time kept a buffering pass that put 6,214 buffers on
paths that mostly met (the pass that the clean build had taken back), and the cell count rose by
6,531. The routed result meets every bound, with setup margin halved.

A second trial with the straps every 5.4 um (20% of the tracks) placed differently again and came
out of routing at -89.8 ps setup and -49.3 ps hold before the routed repair, which then took leaf
buffers out and added 4,040 hold buffers; it was not taken further.

What stays
----------

- Each partition's current enters at the centres of its pin shapes in this analysis, so the
  figure depends on how the abstract writes the pins; the partition's own grid spreads it in
  silicon. The layout tool's own drop analysis, given the same layout and the same sources,
  reads 1.18% on the clean build's layout; the sign-off's 2.33% stands as that run's figure.
- The clean build met its routed slack (+27.5 ps) without such a buffering pass. Whether this
  layout needs the 6,214 buffers was not measured, and no setting of the repair was changed to
  keep them out.
