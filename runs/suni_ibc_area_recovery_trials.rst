suni_ibc area recovery trials
=============================

Trials of the top's layout for release 1.1, after the causes in run *suni_ibc area recovery causes*.
Each trial is a copy of the repository with its own build folder, started from the release 1.0.1
build's floorplan or tree and run to the global routes, and the promising ones to the final
layout. The partition is release 1.0.1's, unchanged. Trials A to F, I and M ran the layout tool
on 6 threads, G, H, L and N on 4; trial I, which repeated trial G's tree on 6 threads, gave the same
tree, hold counts and global routes, so the count did not move the results up to there. Sign-off
figures come from ``signoff run signoff/suni_ibc.toml --only slack,electrical`` (and ``clocks`` or
``power`` where named) on the trial's final layout, each with its own ``--out``: such a run is no
sign-off, and its figures only compare trials. The clock figures of the trials (mean arrival and spread at SS,
clock-pin slew at TT) were read from that run's timing tables, the same tables from which the full
run's ``clocks`` check takes ``clock_latency_ns``, ``clock_skew_ns`` and ``clock_slew_ps``; on
trial D all three agreed with its ``clocks`` check to the digit.

Release 1.0.1 (run *release 1.0.1*): 56,484 placed cells, 10,886 hold buffers, 6,214 setup buffers
on the global routes, tree 863 buffers, insertion delay 516 ps and skew 58 ps at SS, port skew
32.6 ps, setup +13.9 ps, hold +10.7 ps, power 278.8 mW.

Changes tried
-------------

A. Port hold margin per direction (outputs none, inputs 5 ps), clock wires estimated on M5
   (``set_wire_rc -clock -layer M5``), setup repair on the global routes called with
   ``-skip_buffering``.
B. A, and the estimates read the extraction rules (``set_extraction_rules_file -flow``), the global
   route's repair called directly with ``-sequence unbuffer,size,swap,vt_swap,remap
   -skip_last_gasp`` and no hold margin.
C. B, SRAM clock buffers hung on the net feeding the clock gate of the registers that launch into
   the SRAM (by a vote over its input pins), and scan chains reordered by clock net after the tree.
D. B, scan chains reordered by clock net, and the tree built of SLVT buffers.
E. D, and hold repair may take the delay cells HB1xp67 to HB4xp67 (RVT).
F. E, with the inputs' port hold margin back at 15 ps.
G. F with an LVT tree (release 1.0's buffers).
H. F with a slew aim at the registers (``-max_sink_slew 50``).
I. G with a routed hold margin of 12 ps.
L. H, with the late leaf buffers of the routed repair sized up in place of being taken out, and
   the change taken back if a register's clock slew grows.
M. F, with the routed tree evened against a slew aim (``repair_clock_tree -max_slew 45``), and the
   late-leaf change taken back if a register's clock slew grows.
N. H, with the routed tree evened once more, against a slew aim, after the late leaves.

Results
-------

.. list-table:: Tree and global routes (layout tool's own reports)
   :header-rows: 1

   * - trial
     - tree buffers
     - estimated latency at SS (ps)
     - hold buffers after the tree
     - global routes: setup / hold before repair (ps)
     - hold buffers there
     - setup buffers there
     - overflow, first route / after repair (edges / tracks)
   * - release 1.0.1
     - 863
     - 350.5 - 543.1
     - 7,244
     - -273.2 / -55.6
     - 2,130
     - 6,214
     - 1,736 / 1,744 , 1,848 / 2,041
   * - A
     - 863
     - 350.5 - 543.1
     - 5,808
     - -248.2 / -62.0
     - 1,956
     - 1,124
     - 1,343 / 1,825 , 1,392 / 1,776
   * - B
     - 736
     - 241.9 - 453.0
     - 4,800
     - -77.5 / -29.2
     - 1,067
     - 251
     - 1,370 / 1,782 , 1,608 / 2,181
   * - C
     - 736
     - 241.9 - 453.0
     - 5,164
     - -96.4 / -38.8
     - 15
     - 524
     - 1,434 / 1,955 , 1,748 / 2,426
   * - D
     - 634
     - 229.8 - 429.3
     - 4,725
     - -183.5 / -1.4
     - 9
     - 0
     - 1,316 / 1,778 , 1,575 / 2,179
   * - E
     - 634
     - 229.8 - 429.3
     - 2,125
     - -113.2 / -21.1
     - 9
     - 377
     - 1,399 / 1,846 , 1,535 / 2,169
   * - F
     - 634
     - 229.8 - 429.3
     - 2,286
     - -125.5 / -0.4
     - 3
     - 0
     - 1,231 / 1,697 , 1,595 / 2,131
   * - G
     - 736
     - 241.9 - 453.0
     - 2,237
     - -80.5 / -12.9
     - 127
     - 516
     - 1,376 / 1,934 , 1,476 / 2,029
   * - H
     - 727
     - 223.2 - 419.7
     - 2,201
     - -114.0 / -10.6
     - 48
     - 0
     - 1,404 / 1,838 , 1,528 / 1,973

The overflow columns count the congestion reports' entries (gcells) and tracks over capacity; the
release row gives the log's edge counts.

.. list-table:: Final layouts
   :header-rows: 1

   * - trial
     - placed cells
     - hold buffers (engine and other registers / SI / SRAM)
     - routed repair's hold buffers
     - setup / hold (ps)
     - mean arrival / spread at SS (ps)
     - clock-pin slew at TT (ps)
   * - release 1.0.1
     - 56,484
     - 10,886 (9,297 / 1,076 / 1,478)
     - 1,513
     - +13.9 / +10.7
     - 516 / 58
     - passed
   * - B
     - 47,073
     - 7,182
     - 1,315
     - not run
     - not run
     - not run
   * - D
     - 45,092
     - 5,588 (4,869 / 487 / 232)
     - 854
     - +21.3 / +10.3
     - 410.2 / 66.7
     - 60.76 (fails 60)
   * - E
     - 43,368
     - 3,469 (2,775 / 520 / 174)
     - 1,336
     - +40.3 / +6.6
     - 419.7 / 86.6
     - 69.97 (fails)
   * - F
     - 44,953
     - 4,122 (3,472 / 529 / 121)
     - 1,833
     - +21.2 / +3.8
     - 418.8 / 66.3
     - 73.24 (fails)
   * - G
     - 44,426
     - 4,308
     - 1,944
     - +23.4 / +8.7
     - 415.0 / 82.9
     - 188.17 (fails)
   * - H
     - 45,116
     - 4,035 (3,195 / 361 / 479)
     - 1,786
     - +28.0 / +11.0
     - 387.1 / 58.7
     - 104.89 (fails)
   * - I
     - 45,291
     - 5,173
     - 2,809
     - not run
     - not run
     - not run
   * - L
     - 45,207
     - 4,127 (3,313 / 362 / 448)
     - 1,878
     - +24.1 / +11.1
     - 387.0 / 58.7
     - 37.65
   * - M
     - 44,953
     - 4,122
     - 1,833
     - +18.7 / +10.3
     - 419.0 / 65.7
     - 73.24 (fails)

Hold buffers were sorted by following each one's output through buffers and logic to the first
register or macro pin it reaches. The release row is from run *suni_ibc area recovery causes*.

What each trial showed
----------------------

- A: ``set_wire_rc -clock`` left the tree as it was (the tree builder prices its trunks by the
  layers they will be routed on). The outputs' margin of zero took the 583 hold buffers on the
  response outputs out (none after the tree). ``-skip_buffering`` did not stop the repair on the
  global routes from keeping a buffering pass (1,124 buffers), and it still ran hold passes inside
  the setup call.
- B: with the extraction rules in the estimates the tree lost 127 buffers and about 90 ps of
  estimated latency, and the first global route read setup 171 ps and hold 33 ps better, nearer
  the routed design (+8.5 / -0.8 ps straight after detailed routing). The direct call still kept
  one buffering pass (251 buffers) and ran hold passes (1,067 buffers).
- C: the vote found the SRAMs' launch registers spread over many clock nets (202 of 1,234 and 128
  of 1,212 pins on the winning net), and the SRAM hold buffers after the tree rose from 98 to 601.
  The SRAM change was dropped. The scan reorder cut hops between clock nets from 4,357 to 1,008 and
  the SI hold buffers after the tree from 596 to 257.
- D: the SLVT tree cut the mean insertion delay at SS to 410 ps, left no hold or setup buffers on
  the global routes, and placed 45,092 cells; its hold buffers (5,588) stayed over the target, one
  clock pin missed the slew limit by 0.76 ps, and the spread was 66.7 ps.
- E: the delay cells took the hold buffers after the tree from 4,725 to 2,125 and in all to 3,469,
  but hold at SS fell to +6.6 ps on an engine input that had no hold buffer: the flow read that
  path at 12.5 ps at its slow corner with the 5 ps input margin, the sign-off at 6.6 ps, so the
  flow was 10.9 ps optimistic there. The inputs' margin went back to 15 ps in F.
- F: hold +3.8 ps at FF on a path between two gated engine registers, and clock-pin slews up to
  73 ps at TT on small gated branches of the engines' read units. Port registers within 25.6 ps of
  the mean in the flow's reading.
- G: the LVT tree gave a later tree and a larger spread (82.9 ps), and the routed repair's late-leaf
  step hung three registers on a trunk net with 160 to 188 ps of clock slew.
- H: the slew aim gave the lowest mean arrival (387.1 ps) and a spread of 58.7 ps; setup +28.0 and
  hold +11.0 ps. The late-leaf step again hung two registers on a trunk net (105 ps of slew at TT),
  which fails the sign-off. Without that step the flow read the port registers up to 39.2 ps from
  the mean.
- I: a routed hold margin of 12 ps took the hold buffers to 5,173, over the target.
- L: sizing the late leaf up moved the port register further out (46.9 ps), and the change was
  taken back, which leaves the port registers at 39.2 ps in the flow's reading. Every other figure
  met its target but the spread, 0.7 ps over release 1.0's 58 ps.
- M: evening the routed tree against a slew aim changed nothing that the sign-off reads: the
  clock-pin slews of the small gated branches stayed at 73 ps. Its sign-off run was stopped once
  the timing tables were written, before its verdict.
- N: evening the tree again after the late leaves were taken out changed no figure of the flow, so
  the two registers on the trunk net kept their slew; the trial was stopped before sign-off.

Trial L is the layout of release 1.1's first cut (run *release 1.1 first cut*): its scripts are those of the release commit, but for comments and
the per-level thread count, which pins the top at the 4 threads that trial L ran on.

Targets that the trials missed
------------------------------

- Clock skew below 58 ps: best 58.7 ps (trials H and L). The spread comes from a dozen registers
  of engine 2's read unit (``slot_x``, ``slot_y``, ``slot_error``, ``slot_above``) behind one clock
  gate whose branch had four levels of buffers with 60 to 70 ps stages across the engine in trial
  G (the same registers are the latest in D, H and L), and from
  the crossbar's response registers at the early end. Tried: the SLVT tree (D, 66.7 ps), the slew
  aim (H, 58.7 ps), ``-clone_clock_gates`` (no change to the tree), and evening the routed tree
  against a slew aim (M, 65.7 ps).
- Port skew no worse than 32.6 ps: in trial L the flow reads two port registers (engine 0's
  ``input_valid`` and a crossbar ``response_error``, on one leaf of two registers) 39.2 ps from the
  mean. Tried: taking their leaf out (H: 33.1 ps, but 105 ps of clock slew on the two registers,
  which fails the sign-off), sizing their leaf up (L: 46.9 ps, taken back), evening the tree after
  taking it out (N: no change). The sign-off's clocks check on trial L read 38.2 ps (engine 0's
  ``input_valid`` at 425.1 ps against a mean of 387.0 ps at SS), within the limit of 50 ps.

The clocks check on trial L passed, with a clock-pin slew of 37.65 ps at TT (limit 60) and the
figures ``clock_latency_ns`` 0.387, ``clock_skew_ns`` 0.0587 and ``port_skew_ns`` 0.0382. Its
slack and electrical checks passed as well (setup +24.1 ps, hold +11.1 ps).

The scan reorder leaves two of the ten top-level chains as stitched, since their last flop reaches
its scan output through a buffer chain that the script does not follow.

The outbound SRAMs' clock pins, hung on the nearest free leaf as before, need 121 to 479 hold
buffers in these trials, against 1,478 in the release; the fix of the causes record (joining them
near the packer registers) was tried only as C and is not in the release.

The west band's overflow on the global routes stayed between 1,231 and 1,434 gcells at the first
route in every trial (1,736 edges in the release). Fewer hold buffers in the window did not free it:
the wires that cross the band's top (write data of engines 0 and 1 to the packers, partition 0's
responses) are the same, and the band has about 930 tracks for about 980 of them. The detailed
router cleared it in every trial with no marker. The fix needs a wider band or a route over
partition 0 on M7, neither of which these trials made.
