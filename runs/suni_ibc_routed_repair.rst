suni_ibc routed repair
======================

The top's last sign-off (run suni_ibc final sign-off) missed setup by 60.5 ps on 223 endpoints,
42 pins broke the 320 ps slew limit and the DRC deck found two V2 markers. This run changes the
route stage only. The RTL, constraints, floorplan, placement and clock tree are those of that
run, and the databases up to the tree are the same files.

Hold buffers on phantom skew
----------------------------

The top carried 15,012 hold buffers against 25,653 synthesized cells. Read on the routed and
extracted design, 10,700 of them sat on paths with 75 ps or more of hold slack at the worst
corner. One input path shows why::

    eng2_wr_data[190] -> u_engine2.u_write.port_data[190]/D, fast corner, hold
                        reference clock   capture clock   hold buffers
    after placement      307.9 ps          363.4 ps        5 (tree step)
    on global routes     364.3 ps          486.7 ps        +7 (route step)
    routed, extracted    311.2 ps          364.1 ps        slack +147 ps, 526 ps at SS

The global routes of the clock nets detour round the crowded north band, so their estimates put
some registers up to 120 ps later than the routed tree does. The repair after global routing
fixed hold against that skew and added 8,131 buffers. The same 15 buffers cost that path its
setup at the slow corner (-51 ps). The hook after global routing now repairs setup only. Hold
is repaired after the tree on the placement's estimates, which agree with the extraction, and
again on the routed design.

Repair on the routed design
---------------------------

The router's own repair on extracted parasitics (``tools/routed_repair.tcl``, set by
``tools/tools.mk`` as the route stage's last hook) works in rounds. Each round repairs setup and
hold, routes the changed nets, extracts again and is taken back if it loses. On the last run's
routed database it took setup from -57.3 to -8.4 ps in three rounds, in the router's own
timing. The hook first reads the SDC again, since the repairs move the tree and with it the
register nearest the mean arrival from which the port delays count.

Slew
----

Every slew miss lies on a net that detours round the outbound SRAM pair. That pair is 84 um tall
in the 92 um north band, so all east-west traffic crosses it on M5 to M7 or squeezes past it.
The nets run 230 to 290 um for a bounding box of 40 to 110 um::

    net        slew at SS   bounding box   routed    driver
    net13858   592 ps       88.5 um        277.9 um  BUFx12f
    net12524   491 ps       85.5 um        263.7 um  BUFx6f
    _24786_    471 ps       50.6 um        268.0 um  INVx1

Left to itself, the router's repair of slew also buffers every net that crosses a partition for
coupling (6,060 buffers in one trial), which no limit asks for. The hook buffers only the nets
that miss, with every other net held, routes them inside a trial, and takes the trial back if
the router leaves markers.

DRC
---

The two V2.S.2 markers were not between two vias of the top. The partition's power rails lie on
its north and south edges, and the via stacks where its straps meet them stand half outside the
outline (``VIA23_1_3_36_36`` at 0.492, 98.550 um in the partition). The abstract's obstructions
end at the outline, so the top's router put a V2 of net ``net3077`` at 430.029, 283.581 um, about
30 nm from one of them. A new hook before global routing (``flow/scripts/top_edge_blockages.tcl``)
lays a 100 nm strip of V2 blockage outside every partition edge.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - setup at SS (sign-off)
     - hold at FF
     - slew misses at SS
     - result
   * - last sign-off (before)
     - -60.5 ps, 223 endpoints
     - +8.6 ps
     - 42
     - 15,012 hold buffers, 52,462 placed cells
   * - x2: setup-only repair on global routes, V2 strips, routed repair (margins 5 and 10 ps)
     - -15.1 ps, 29 endpoints, TNS -0.21 ns
     - -9.6 ps, 5 endpoints (engine 1 read inputs)
     - 40
     - 7,107 hold buffers, 44,563 placed cells; the slew trial left 665 router markers and was
       taken back; clocks pass
   * - x3: as x2, and slew repair on the global routes of 136 nets at 85% of the limit
     - -35.6 ps, 35 endpoints
     - passes
     - 20
     - 626 buffers on the global routes cost 86 ps there, and a clock leaf near the SRAM pair
       detoured to 168 ps of slew at TT (the clock-pin limit is 60 ps): ``clocks`` fails. Taken
       back
   * - x4: as x3, and engines 1 and 2 pins moved up to the middle of their edges
     - not run
     - not run
     - not run
     - the router did not close (12,563 markers); taken back
   * - routed repair with ``-all_gains`` and more rounds, on x3's routed database
     - -20.3 ps (router's timing)
     - +20.0 ps
     - 5
     - no gain over the plain repair; not taken

In x2 the router's timing read -11.0 ps and +10.1 ps where the sign-off read -15.1 and -9.6. The
gap comes from the reference register of the port delays: the flow loads both corners and takes
the register nearest the mean at both, while the sign-off loads one corner at a time and takes
the nearest at that corner. The final hook therefore reads the SDC again and keeps 20 ps of
setup and hold in hand.

The worst paths left are engine 1's write checks: ``eng1_wr_ctu[6]`` to
``u_engine1.u_write.successor_z[7]``, 437 um from the pin, with 84 ps of the budget lost to
derated clock latency (5% of 540 ps on each side) and 247 ps to wire and repeaters.

Run with the pair at the centre
-------------------------------

This layout was superseded by the next floorplan (run suni_ibc outbound SRAMs at the band ends),
and its DRC deck was not run. The committed flow of the time (setup-only repair on the global routes, the V2 strips, and the routed repair
reading the SDC again with 20 ps of setup and hold in hand) was run again from the route stage on
the tree of the last sign-off, in 14.6 minutes on six threads. In the router's timing the routed
design read -107.2 ps of setup and -71.8 ps of hold, as expected without hold repair on the
global routes. The slew trial on 25 nets left 842 router markers and was taken back. One round of
the routed repair gave -8.7 ps and +5.6 ps.

The whole sign-off but the DRC deck ran on eight threads in 31 minutes::

    OPEN  slack        52 of 54 items passed, 376 s
        fail setup/func/SS: -0.014843 ns (at least 0), eng1_wr_ctu[6] to
          u_engine1.u_write.successor_z[7]$_SDFFE_PP0P_/D; 29 of 22237 endpoints miss, by 0.1989 ns
    OPEN  electrical   10 of 19 items passed, 374 s
        fail slew/func/SS: 60 pins over; worst u_outbound.g_packer[0].u_packer.last_chroma[98]
          $_DFFE_PP_/D 0.6149 ns (at most 0.32)
    PASS  clocks       24 of 24 items passed, 1516 s
    PASS  ir           3 of 3 items passed, 1680 s
    SIGNOFF PARTIAL suni_ibc (not signed off): 26 passed; open: slack, electrical; not
      applicable: frozen, antenna, rebuilt, faults, record; not run: drc

.. list-table::
   :header-rows: 1

   * - figure
     - suni_ibc final sign-off
     - this run
   * - setup at SS
     - -60.5 ps, 223 endpoints, TNS -2.03 ns
     - -14.8 ps, 29 endpoints, TNS -0.20 ns
   * - hold at FF
     - +8.6 ps
     - +1.5 ps
   * - slew misses at SS, TT, FF
     - 42, 36, 23
     - 60, 26, 22
   * - placed cells, cell area
     - 52,462, 8,115 um2
     - 44,796, 7,449 um2 (53.5% used)
   * - hold buffers
     - 15,012
     - 7,346
   * - power at the workload
     - 278.0 mW
     - 277.3 mW
   * - drop VDD, VDD_IBC, VSS
     - 0.97%, 1.54%, 2.07%
     - 0.88%, 1.54%, 2.07% (limit 2.1%)
   * - clock latency, skew, port skew
     - 542 ps, 130 ps, 42 ps
     - 545 ps, 130 ps, 38 ps
   * - SLVT share
     - 6.2%
     - 7.4%

The slew misses grew, since the slew trial was taken back and the routes around the SRAM pair
came out differently. Setup now misses only on engine input paths, and hold passes at every
corner.

The own checks on this layout: flat timing (``make -f tools/flat_timing.mk flat-timing``) gave
setup -1.6 ps at SS in func and func_off (TNS -1.8 and -2.7 ps) and hold +2.9 ps at FF, and fails;
the netlist simulations pass, each fault copy failing as it must; the drop at 1.25 times power
is 2.8% on VSS (pass); the floorplan check passes (channels 10.008 um, nothing in the keep-out
below M8, and 47,954 of 48,010 signal nets carry wires, all on M2 to M7, while the sign-off's
routing check finds no open); the SLVT share is 7.4%.
