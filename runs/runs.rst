Runs
====

Every run that decided something, failed ones included. Each has a record of its own under the
same title in this folder. Slack is setup WNS at the slow corner
(SS, 0.63 V, 100 C) with scan flops, OCV derates and uncertainty in; hold is the worst of both
corners. Placement figures use estimated parasitics and ideal clocks; routed figures come from
the sign-off's own extraction. "Commit" is the commit whose files made the run.

.. list-table::
   :header-rows: 1
   :widths: 24 10 9 9 9 9 8 7 15

   * - run (record)
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - ibc_window trial placement
     - fb73255
     - placement
     - +161.8
     - 0
     - +10.0
     - not run
     - not run
     - core 20,436 um2, 52.4% used
   * - ibc_window rotated SRAM row
     - before fb73255
     - global route
     - not read
     - not read
     - not read
     - 1,112 pins unreachable
     - not run
     - same outline
   * - ibc_window first route
     - 9b8a9dc
     - GDS
     - +137.3
     - 0
     - +9.9
     - 0
     - 0 router markers
     - 52.7% used
   * - ibc_window full sign-off 1
     - 7ccbe0d
     - sign-off
     - +137.3
     - 0
     - +9.9
     - 0
     - deck clean
     - 2,303 um2 of cells
   * - ibc_window clock gating
     - 1f38421
     - GDS
     - +114.7
     - 0
     - +11.9
     - 0
     - 0 router markers
     - 1,993 um2, 51.2% used
   * - suni_ibc first placement
     - 04cbe4e
     - placement
     - -1009.0
     - -105.2
     - -10.2
     - not run
     - not run
     - die 450.5 x 375.5 um
   * - suni_ibc placement trials (p0)
     - a086bee
     - placement
     - -37.7
     - -0.091
     - -3.1
     - not run
     - not run
     - 6,120 um2 of cells
   * - suni_ibc local check copies
     - 194e83a
     - placement
     - +34.2
     - 0
     - -3.2
     - not run
     - not run
     - 6,219 um2 of cells
   * - suni_ibc first route
     - 194e83a
     - global route (failed)
     - not read
     - not read
     - not read
     - 880 pins unreachable
     - not run
     - as placed
   * - ibc_window full sign-off 2
     - 796c491
     - sign-off (PASS)
     - +114.7
     - 0
     - +11.9
     - 0
     - deck clean
     - 1,993 um2, 51.2% used
   * - ibc_window resized outline
     - 4d6f002
     - sign-off (PASS)
     - +117.8
     - 0
     - +12.9
     - 0
     - deck clean
     - 2,009 um2, 53.1% used
   * - suni_ibc second route
     - a715188
     - detailed route
     - -130.6 (global route)
     - -4.9
     - +8.0
     - none without free tracks
     - 0 router markers
     - 36,000 cells before the tree
   * - suni_ibc port regions
     - after a715188
     - placement
     - -533.7
     - -149.5
     - not read
     - not run
     - not run
     - same outline
   * - suni_ibc placement margin
     - after a715188
     - global route; then detailed route with 5 markers (port margin)
     - -195.2 (global route); -97.1 (port margin)
     - -9.8; -4.4
     - +9.2; -4.7
     - not read
     - 5 router markers, 4 shorts (port margin)
     - same outline
   * - suni_ibc first sign-off
     - a715188
     - sign-off (stopped in DRC)
     - -65.5
     - -1.54
     - -2.1
     - 0
     - DRC not finished
     - die 169,179 um2
   * - suni_ibc repeaters and mesh
     - after 2f74f36
     - detailed route (six trials)
     - -140.1 to -258.2 (global route)
     - -4.4 to -12.0
     - +1.9 to +14.4
     - one trial stopped on congestion
     - 0 (2.4 um mesh, old RTL) to 11,004 markers
     - same outline
   * - suni_ibc final sign-off
     - 43ebb91
     - sign-off (DRC in a run of its own)
     - -60.5
     - -2.03
     - +8.6
     - 0
     - 0 router markers; deck: 2 (V2.S.2)
     - 8,115 um2 of cells, 53.9% used
   * - netlist simulations
     - 43ebb91
     - own simulations on the final netlists
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - scan, reset and power runs pass; one listed miss
   * - suni_ibc routed repair, trial x2 (margins 5 and 10 ps, SDC not read again)
     - after 53eb750
     - sign-off of slack, slew and clocks
     - -15.1
     - -0.21
     - -9.6
     - 25,150 tracks at the first global route
     - 0 router markers
     - 44,563 placed cells, 7,107 hold buffers
   * - suni_ibc routed repair, trial x3 (slew repair on global routes)
     - after 53eb750
     - sign-off of slack, slew and clocks
     - -35.6
     - -0.78
     - passes
     - as x2
     - 0 router markers; clock-pin slew 168 ps at TT
     - 20 slew misses at SS
   * - suni_ibc routed repair, trial x4 (engine 1 and 2 pins moved)
     - after 53eb750
     - detailed route
     - -140.8 (router's timing)
     - not read
     - -73.5 (router's timing)
     - not read
     - 12,563 router markers
     - same outline
   * - suni_ibc routed repair
     - f9cb336
     - sign-off (DRC in a run of its own)
     - -14.8
     - -0.20
     - +1.5
     - 25,150 tracks at the first global route
     - 0 router markers; deck not run (layout superseded)
     - 7,449 um2 of cells, 53.5% used
   * - suni_ibc outbound SRAMs at the band ends, trial x6 (AXI lanes split)
     - after af78b3f
     - sign-off of slack, slew and clocks
     - -2.9
     - -0.003
     - passes
     - 617 tracks at the first global route
     - 0 router markers
     - port skew 81 ps (clocks fail), 1 slew miss
   * - suni_ibc outbound SRAMs at the band ends, trial x10 (AXI pins at the middle)
     - after af78b3f
     - sign-off of slack, slew and clocks
     - passes
     - 0
     - passes
     - 1,433 tracks at the first global route
     - 0 router markers
     - port skew 55.2 ps (clocks fail), two ports without buffer
   * - suni_ibc outbound SRAMs at the band ends
     - af78b3f
     - sign-off (DRC in a run of its own)
     - +6.6
     - 0
     - +21.6
     - 1,433 tracks at the first global route
     - 0 router markers; deck clean in 350 of 1,748 windows
     - 8,077 um2 of cells, 53.9% used; port skew 56.5 ps (clocks open)
   * - suni_ibc clamp trials, trial 1 (clamps moved to their pins after global placement)
     - after e2c0dbd
     - detailed route and routed repair
     - -14.1 (router's timing)
     - not read
     - +5.6 (router's timing)
     - 1,281 tracks at the first global route
     - 0 router markers
     - 27,163 synthesized cells; 23 clamps over 10 um from their pins
   * - suni_ibc clamp trials, trial 2 (as 1, with the port skew repair)
     - after e2c0dbd
     - detailed route and routed repair
     - -13.5 (router's timing)
     - not read
     - +6.1 (router's timing)
     - 1,281 tracks at the first global route
     - 0 router markers
     - 1 slew miss
   * - suni_ibc clamp trials, trial 3 (clamps left to the placer)
     - after e2c0dbd
     - detailed route and routed repair
     - +20.9 (router's timing)
     - not read
     - +21.1 (router's timing)
     - 143 tracks at the first global route
     - 0 router markers
     - 923 slew misses; clamps up to 330 um from their pins
   * - suni_ibc clamp trials, trial 4 (clamps fixed at their pins before placement)
     - after e2c0dbd
     - detailed route and routed repair
     - -26.2 (router's timing)
     - not read
     - +19.9 (router's timing)
     - 1,777 tracks at the first global route
     - 0 router markers
     - 7 slew misses
   * - suni_ibc port skew repair
     - e2bff8b
     - whole sign-off
     - +19.5
     - 0
     - +20.0
     - 1,433 tracks at the first global route
     - 0 router markers; deck clean in 350 of 1,748 windows
     - 8,086 um2 of cells; port skew within 50 ps (clocks pass)
   * - suni_ibc port skew repair, trial at 32 ps (any leaf)
     - after 1576077
     - detailed route and routed repair
     - +23.0 (router's timing)
     - not read
     - +20.7 (router's timing)
     - 1,433 tracks at the first global route
     - 0 router markers
     - latest port register 91.1 ps late in the flow's timing
   * - suni_ibc port skew repair, trial at 32 ps (leaves of four registers at most)
     - after 1576077
     - detailed route and routed repair
     - +21.0 (router's timing)
     - not read
     - +20.8 (router's timing)
     - 1,433 tracks at the first global route
     - 0 router markers
     - latest port register 37.3 ps late in the flow's timing
   * - suni_ibc clamp bands (bands kept to the end)
     - 2bf2b38
     - sign-off, stopped after placement failed
     - +21.4 (router's timing)
     - not read
     - +20.8 (router's timing)
     - not read
     - 0 router markers
     - 27,163 synthesized cells; every output's clamp within 6.3 um; 103 clamps outside their regions
   * - suni_ibc clamp bands (bands taken out after placement)
     - b0315b9
     - sign-off, stopped after electrical failed
     - passes (sign-off)
     - 0
     - passes (sign-off)
     - not read
     - 0 router markers; DRC not run, LVS passes
     - 57,055 cells; clamps within 6.1 um; 36 pins over the slew limit on nets along the channel
   * - suni_ibc clamp bands, 52 nets moved to M6 and M7 after an OpenRCX extraction
     - after b0315b9
     - detailed route and routed repair
     - +6.1 (router's timing)
     - not read
     - +21.7 (router's timing)
     - not read
     - 0 router markers
     - 22 slew misses in the router's timing, 45 nets over 304 ps in OpenRCX
   * - suni_ibc clamp bands, 342 north-south nets held to M6 and M7 before global routing
     - after b0315b9
     - detailed route, stopped
     - -8.4 (router's timing, before the timing repair)
     - not read
     - -6.6 (router's timing)
     - not read
     - 0 router markers
     - 171 slew misses in the router's timing, 192 nets over 304 ps in OpenRCX
   * - suni_ibc clamp bands, units held to their bands (three variants)
     - after b0315b9
     - placement
     - -222.5, -663.9 and -2,016.4
     - not read
     - not read
     - not run
     - not run
     - the units left free moved to the south band each time
   * - suni_ibc port skew repair, built again with the OpenRCX check
     - 4fa18b1
     - whole sign-off
     - +19.5
     - 0
     - +20.0
     - 1,433 tracks at the first global route
     - 0 router markers; deck clean in 350 of 1,748 windows
     - routed DEF the same as before; 3 nets between 304 and 320 ps in OpenRCX
   * - ibc_window three columns
     - 9593b50
     - whole sign-off
     - +160.2
     - 0
     - +12.5
     - none
     - 0 router markers
     - 19,731 um2 (52.96%); 'record' failed on the setup figure, 42 ps better than recorded
   * - suni_ibc clamp rows, old partition outline and RTL
     - dc13438 with the layout scripts not yet committed
     - placement
     - +46.8
     - 0
     - not run
     - not run
     - not run
     - 1,564 clamps fixed, 3.66 um from their pins at most
   * - suni_ibc port branches
     - dc13438 with the layout scripts not yet committed
     - clock tree
     - not read
     - not read
     - not read
     - not run
     - not run
     - port flops 76.6 ps from their mean, against 23.1 ps with the builder's tree; taken back
   * - suni_ibc clamp rows, new outline and old RTL
     - dc13438 with the layout scripts not yet committed
     - global route
     - -214.5 before repair, -54.1 after
     - -1.6
     - -118.7
     - 7,589 after the repair
     - not run
     - stopped at detailed routing
   * - suni_ibc clamp rows, new outline and registered ports
     - 1808462
     - slack, electrical and clocks
     - +32.8
     - 0
     - +10.4
     - 859 gcell edges, 0.4% of the die over 100% at the first global route
     - 0 router markers
     - 420.4 x 350.4 um; port skew 29.3 ps; crossings failed on the hclk chain's end (fixed in b78d1c0)
   * - make signoff from a clean build, first attempt (make signoff from a clean build)
     - d3d7fe0
     - whole sign-off of both levels
     - +27.4 (top)
     - 0
     - +10.4 (top)
     - 556 gcell edges at the first global route
     - M4.S.2: 18 markers at the partitions' SRAM pins
     - partition SIGNOFF PASS; top failed electrical (3 pins up to 368 ps), ir (VDD_IBC 2.19%) and drc; own checks pass but the hand-off's bump check (list changed during the run)
   * - make signoff from a clean build
     - 5947bf4
     - whole sign-off of both levels and the own checks
     - +27.5 (top), +160.2 (partition)
     - 0
     - +10.4 (top), +12.5 (partition)
     - 556 gcell edges at the first global route
     - M4.S.2: 18 markers at the partitions' SRAM pins (tool item)
     - partition SIGNOFF PASS; top FAIL on the VDD_IBC drop (2.33%), DRC open; own checks pass but the drop at 1.25x (3.12%)
   * - suni_ibc DRC with version 1.6d
     - acafae4 (layout of 5947bf4)
     - the top's DRC check alone
     - not run
     - not run
     - not run
     - not run
     - M4.S.2: the same 18 markers (tool item)
     - the tool row, tried again on the clean build's layout, stands
   * - suni_ibc partition straps
     - 0fcc450
     - whole sign-off of the top
     - +13.9
     - 0
     - +10.7
     - 1,744 gcell edges at the first global route (1,665 in the west band)
     - M4.S.2: 8 markers at the partitions' SRAM pins (tool item)
     - VDD_IBC 1.55%, VSS 0.65%; all checks pass but record (cell area, wire length) and the DRC tool row; 56,484 placed cells
   * - release 1.0
     - bc8c41f
     - make signoff, both sign-offs with --release, make handoff, from a clean checkout
     - +13.9 (top), +160.2 (partition); flat +20.1
     - 0
     - +10.7 (top), +12.5 (partition); flat +11.1
     - 1,744 gcell edges at the first global route
     - M4.S.2: 8 markers at the partitions' SRAM pins (tool item)
     - partition SIGNOFF PASS (also with --release); top SIGNOFF OPEN on the DRC tool item alone (FAIL with --release); own checks and hand-off pass; VDD_IBC 1.55%
   * - suni_ibc DRC marker places
     - b5e3410 (partition rebuilt, top rebuilt from the same views)
     - the top's DRC check alone; the partition's DRC alone with seeds 2 and 3 on release 1.0's layout
     - same as release 1.0 (netlists, placement and routing unchanged)
     - 0
     - same as release 1.0
     - same as release 1.0
     - M4.S.2: 8 markers before, 0 after (the partition's via pads 27 nm from the SRAM pin wire ends, removed)
     - the DRC row leaves the pending list; 3 of the 4 marker places were never in a window of the partition's DRC
   * - suni_ibc hand-off abstract and reset arcs
     - a15d1ab (release 1.0's layouts)
     - make handoff on the final layouts of release 1.0
     - not changed
     - not changed
     - not changed
     - not changed
     - not changed
     - the top's abstract leaves the keep-out open and M8/M9 as supply pins; no arc on rst_n and hresetn; every view read back; 53 files
   * - release 1.0.1
     - 2f6a8ca
     - make handoff from an empty build folder, make signoff, both sign-offs with --release, from a clean checkout
     - +13.9 (top), +160.2 (partition); flat +20.1
     - 0
     - +10.7 (top), +12.5 (partition); flat +11.1
     - 1,744 gcell edges at the first global route
     - 0 at both levels
     - partition and top SIGNOFF PASS, also with --release; own checks and hand-off pass; layout equal to release 1.0's but for 165 partition vias
   * - suni_ibc area recovery causes
     - eb494b6 (layout of release 1.0.1)
     - analysis of the final layout and of the stage databases, no new layout
     - not changed
     - not changed
     - not changed
     - 1,665 of 1,744 overflowing tracks at x 0 to 20.2 um, y 224.6 to 259.9 um
     - not changed
     - 10,887 hold buffers sorted by endpoint (7,409 on engine inputs); 5 in 6 of the 6,214 buffers of the global-route pass on paths that met
   * - suni_ibc area recovery trials
     - a7526a0 (trial L's scripts); trials on copies of f9a2f29 with their own build folders
     - top from the tree or the floorplan to the final layout, partition of release 1.0.1; sign-off's slack and electrical checks on each finished trial
     - trial L +24.1 (top)
     - 0 (trial L)
     - trial L +11.1 (top)
     - 1,231 to 1,434 gcells at the first global route, all trials
     - 0 in every routed trial
     - trial L: 45,207 placed cells, 4,127 hold cells, mean insertion delay 387.0 ps, spread 58.7 ps at SS; the SRAM clock change (C) and the LVT tree (G) dropped
   * - release 1.1 first cut
     - 4e8f4d7
     - make signoff from an empty build folder, the top's record with --only, both sign-offs with --release, own checks, make handoff
     - +24.1 (top), +160.2 (partition); flat +17.6
     - 0
     - +11.1 (top), +12.5 (partition); flat +11.6
     - about 1,400 gcells at the first global route
     - 0 at both levels
     - partition and top SIGNOFF PASS with --release; 45,207 top cells placed, 4,127 hold cells, insertion delay 387 ps, skew 58.7 ps, port skew 38.2 ps, 277.6 mW; partition byte for byte release 1.0.1's
   * - suni_ibc flat setup
     - trials on worktrees of 56a20df; Q taken as c9f5c3d
     - top from the tree (P) or the detailed route (Q) to the final layout; flat timing on each; sign-off's slack, electrical and clocks checks on Q
     - P: flat +10.1; Q: +29.1 (top), flat +21.5
     - 0
     - P: flat +11.3; Q: +11.0 (top), flat +11.6
     - P: congestion total 1,964 at the first global route; Q unchanged (1,838)
     - 0 (routed repair) in both
     - P (useful skew on the outstanding-write count) dropped: 46,489 placed cells; Q (30 ps of setup in hand at the routed repair) taken: 45,213 placed cells, 4,130 hold cells
   * - release 1.1
     - c9f5c3d
     - make signoff from an empty build folder (own checks and hand-off included), both sign-offs with --release
     - +29.1 (top), +160.2 (partition); flat +21.5
     - 0
     - +11.0 (top), +12.5 (partition); flat +11.6
     - as the first cut (congestion total 1,838 at the first global route)
     - 0 at both levels
     - partition and top SIGNOFF PASS in make signoff and with --release; 45,213 top cells placed, 4,130 hold cells, insertion delay 387 ps, skew 58.8 ps, port skew 38.4 ps, 277.6 mW; top DEF equal to trial Q's, partition equal to the first cut's
   * - suni_ibc func_off clamps
     - 60c31fa (layout of a41e3dd)
     - synthesis (OpenROAD, ideal clocks) and the final layout (flat timing), old and new ``func_off`` constraints
     - flat +21.5 in ``func`` and ``func_off``, as release 1.1
     - 0
     - flat +11.6, as release 1.1
     - not read
     - not run
     - ``func_off`` holds the four clamp copies: paths through the 1,564 partition output pins 916 setup and 916 hold with the old constraints, 0 and 0 with the new at both corners; ``func`` keeps 916 and 916
   * - suni_ibc reset and power faults
     - 66f3c8a (RTL), 5a5b546 (bench)
     - bench runs before and after the fix; the top laid out from the fixed RTL (sign-off's slack, electrical and clocks checks, flat timing, netlist simulations)
     - +33.8 (top); flat +41.8
     - 0
     - +10.8 (top); flat +12.0
     - not read
     - not read
     - ``reset_response`` and ``power_change`` fail on bf9ab31 and pass on the fix; the power-down without a clamp now passes in the netlist simulation, so its bad input is an open ``wr_done`` clamp with the clock qualifier held on (POWER FAIL, 979 flop checks)
   * - release 1.2
     - bd345ee
     - the steps of make signoff from an empty build folder (own checks and hand-off included), both sign-offs with --record and then with --release
     - +33.8 (top), +160.2 (partition); flat +41.8
     - 0
     - +10.8 (top), +12.5 (partition); flat +12.0
     - not read
     - 0 at both levels
     - partition and top SIGNOFF PASS with --record and with --release; 43,767 top cells placed, 4,119 hold cells, tree of 677 buffers, insertion delay 446 ps, skew 59.7 ps, port skew 37.2 ps, 277.7 mW; partition figures as in release 1.1; no path leaves a partition in func_off
