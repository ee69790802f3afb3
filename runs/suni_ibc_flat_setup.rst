suni_ibc flat setup
===================

Release 1.1's own targets ask for flat setup no worse than release 1.0's +20.1 ps. The first
release 1.1 layout (commit 4e8f4d7, run *release 1.1 first cut*) read +17.6 ps in flat timing, and the README
listed the target as missed without an attempt. This record gives the cause and two trials. Both
trials were built on the top's fixed 4 threads from that run's databases, in git worktrees of
commit 56a20df with one change each, and each was judged by flat timing
(``make -f tools/flat_timing.mk flat-timing``, 4 threads) on its final layout.

Cause
-----

Flat timing of the first cut, slow corner, ``func`` (``build/flat/suni_ibc/slow_func.log``)::

    Startpoint: axi_bvalid (input port clocked by clk)
    Endpoint: u_outbound.u_master.outstanding[9]$_SDFF_PP0_
                          411.9  411.9   clock network delay (propagated)
                          500.0  911.9 v input external delay
         2    4.2   11.5   19.0  933.2 v input647/Y (BUFx6f_ASAP7_75t_SL)
         ...      (eleven stages: NAND2, MAJ, six FAx1 carries, INV, MAJ, XOR2, AND2)
                                1272.9   data arrival time
                          342.9 1342.9   clock network delay (propagated)
                          -30.0 1312.9   clock uncertainty
                          -22.3 1290.5   library setup time
                                  17.6   slack (MET)

The same layout in the sign-off (``timing/func/SS/setup.rpt``) reads the same two endpoints at
+24.1 ps (``outstanding[7]``) and +28.1 ps (``outstanding[9]``), and a timing session with the
sign-off's own parasitics and the top's constraints reproduced +24.09 ps. The two readings differ
in three ways on this path: flat timing's capture clock reaches the register 7.6 ps earlier
(342.9 against 350.5 ps) and its reference register 3.9 ps earlier (411.9 against 415.8 ps),
since it reads the top's wires from its own extraction; its worst edge is the falling input,
where the register's setup time is 22.3 ps against 15.3 ps for the rising one. The paths are the
AXI master's outstanding-write count, which takes ``axi_bvalid`` through an adder of eleven
stages, on a leaf (``clknet_leaf_78_clk``) that clocks it about 37 ps before the tree's mean
arrival. Every path that these registers launch has more than 400 ps of setup to spare; at the
slow corner their D pins have 97 ps of hold, and the shortest path that they launch, to a scan
input, 50 ps. The routed repair keeps 20 ps of setup in
hand and ended at +22.4 ps on that layout, so it had no reason to touch these paths. Of the top's
other paths only the outbound SRAM's write data (+22.1 ps) came within 5 ps of the target in flat
timing.

Trials
------

- P, useful skew: after the tree, the ten count registers moved to a leaf buffer of their own
  (``insert_buffer`` of a ``BUFx2_ASAP7_75t_R`` on their clock pins below
  ``clknet_leaf_78_clk``), ahead of timing repair, so that they are clocked later. The buffer
  went in as planned, but every later step came out different: the global route's congestion
  total was 1,964 (1,838 before) and its incremental route after the repair left an overflow of
  4,161 before its reroute passes (1,517 before), the routed top read +16.3 ps before repair, the late-leaf step
  found port registers up to 49.3 ps from the mean and took its change back, and the routed repair
  ended at +17.1 ps with one slew miss left. Flat timing read +10.1 ps (``axi_wready`` into the
  packers' issue counts) and the top placed 46,489 cells with 4,703 hold cells. Not taken.
- Q, setup in hand at the routed repair: 30 ps in place of 20, so that the repair covers the
  measured gap between its own timing and flat timing on the top's input paths. Nothing before the
  routed repair changes. The repair ended at +26.5 ps setup and +11.6 ps hold (+22.4 and +11.6
  before). Flat timing read +21.5 ps setup (``axi_bvalid`` into ``outstanding[9]``, with
  ``outstanding[7]`` at +24.7 ps and ``axi_wready`` into the packers at +26.7 ps) and +11.6 ps
  hold, against +17.6 and +11.6 ps. The top placed 45,213 cells (45,207 before) with 4,130 hold
  cells (4,127). The sign-off's slack, electrical and clocks checks on the finished trial
  (``signoff run signoff/suni_ibc.toml -j 8 --only slack,electrical,clocks``) passed: setup
  +29.1 ps, hold +11.0 ps, mean insertion delay 387.2 ps and skew 58.8 ps at SS, port skew
  38.4 ps, clock-pin slew 37.66 ps (the first cut: +24.1 ps, +11.1 ps, 387.0, 58.7, 38.2 and
  37.65). Taken into the flow (commit c9f5c3d), and release 1.1 was cut again with it (run
  *release 1.1*).

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - release 1.1, first layout (4e8f4d7)
     - trial P
     - trial Q
   * - routed repair, setup / hold
     - +22.4 / +11.6 ps
     - +17.1 / +11.3 ps, 1 slew miss
     - +26.5 / +11.6 ps
   * - flat timing, setup / hold
     - +17.6 / +11.6 ps
     - +10.1 / +11.3 ps
     - +21.5 / +11.6 ps
   * - top placed cells (hold cells)
     - 45,207 (4,127)
     - 46,489 (4,703)
     - 45,213 (4,130)
   * - sign-off setup / hold
     - +24.1 / +11.1 ps
     - not run
     - +29.1 / +11.0 ps
   * - skew / port skew at SS
     - 58.7 / 38.2 ps
     - not run
     - 58.8 / 38.4 ps
