suni_ibc port skew repair
=========================

The layout of run suni_ibc outbound SRAMs at the band ends missed only the port skew bound. Write
data registers of engine 2 were clocked up to 56.5 ps after the mean arrival at SS (10 of 2,375
port registers over 50 ps), where the port budgets allow 50. They share one clock gate
(``clockgate$_481``, 16 registers), below which the tree builder had put four levels of buffers,
the last of them eight leaves of one to three registers each. The flow's own timing on the routed
design showed the same registers, at 44.8 ps. Their clock latency at SS, at the capture edge::

    clockgate$_481/GCLK         (ICGx2)    393.0 ps
    clkbuf_0__12574_/Y          (BUFx16f)  419.1
    clkbuf_2_1_0__12574_/Y      (BUFx8)    462.1
    clkbuf_3_1__f__12574_/Y     (BUFx8)    504.1
    clkbuf_leaf_3__12574_/Y     (BUFx8)    527.1   3 registers, 1.3 fF

The routed repair now takes out the leaf buffer above any port register that is more than 36 ps
late at the slow corner, where a tree buffer drives the net above the leaf, and hangs the leaf's
registers on that net. It does so before its timing repair, so that hold is repaired on the new
tree, and keeps the change only if it routes clean and the port register furthest from the mean
comes nearer.
Only leaves of four registers or fewer go. On this layout five leaves went
(``clkbuf_leaf_3__12574_`` to ``clkbuf_leaf_7__12574_``, ten registers)::

    [INFO FLW-0076] clk at slow: mean arrival 519.9 ps, port registers up to 44.8 ps from it,
      25 more than 36 ps late, 5 leaf buffers above them can go
    [INFO FLW-0070] late leaves taken out: setup -5.2 ps, hold -20.5 ps, 1 slew misses,
      0 route markers
    [INFO FLW-0076] clk at slow: mean arrival 519.9 ps, port registers up to 36.9 ps from it,
      15 more than 36 ps late, 0 leaf buffers above them can go
    [INFO FLW-0070] routed repair: setup 21.5 ps, hold 20.6 ps, 0 slew misses, 0 route markers

The 15 registers still over 36 ps in the flow's timing are engine 3's, hung directly on the first
buffer below their clock gate, where no leaf can go. The top was built again from the route stage
(8 minutes on six threads). Everything before it is the same as in the run before.

Limit
-----

The flow reads the offsets 0.71 to 0.79 times the sign-off's. Engine 2's ``port_data[190]``, the
latest port register at the sign-off (49.3 ps), reads 34.9 ps in the flow, and the registers of
the first run read 44.8 against 56.5 ps. Two trials with a limit of 32 ps did not do better.

.. list-table::
   :header-rows: 1

   * - limit
     - leaves taken out
     - port register furthest from the mean (flow, SS)
     - routed repair (flow)
   * - 36 ps (this run)
     - five, of one to three registers
     - 44.8 to 36.9 ps
     - +21.5 ps, +20.6 ps
   * - 32 ps, any leaf
     - also ``clkbuf_leaf_107_clk`` with 19 registers, which slowed the net above it
     - 44.8 to 91.1 ps
     - +23.0 ps, +20.7 ps
   * - 32 ps, leaves of four registers at most
     - eight
     - 44.8 to 37.3 ps
     - +21.0 ps, +20.8 ps

So the limit stays at 36 ps. The repair now takes out only leaves of four registers or fewer, and
takes back any change that leaves a port register further from the mean than before. With those
two rules in the script, the route stage was run once more at 36 ps and gave the same layout
(database, DEF, netlist and parasitics byte for byte, and the same GDS by a layout comparison), so
the sign-off below stands for the committed script.

Sign-off
--------

The whole sign-off, DRC included, ran in one run on 13 threads in 35 minutes, with
``--record``::

    PASS  slack        54 of 54 items passed, 342 s
    PASS  clocks       24 of 24 items passed, 1246 s
    PASS  ir           3 of 3 items passed, 1654 s
    PASS  drc          3 of 3 items passed, 2110 s
        note: the deck ran on 350 of the die's 1748 windows; --seed draws others
        note: 343328 markers lie in 16 rules that stock blocks break too, and are not judged
    figures: ... cell_area_um2=8085.6 ... power_mw=278.11 period_ns=1 setup_slack_ns=0.019548
      hold_slack_ns=0.02004 timed_endpoints=70250 ...
    SIGNOFF PASS suni_ibc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The port skew passes with little to spare: engine 2's ``port_data[190]`` is clocked at 579.6 ps
against a mean of 530.4 ps at SS (49.3 ps, at most 50; 44.3 ps at TT, 41.3 ps at FF). It hangs on
the first buffer below its clock gate, where the repair has no leaf to take out. A later change of
the top's tree may push it over, and the repair would then need a second kind of change, such as
a larger first buffer below the gate.

.. list-table::
   :header-rows: 1

   * - figure
     - run suni_ibc outbound SRAMs at the band ends
     - this run
   * - setup at SS
     - +6.6 ps
     - +19.5 ps
   * - hold at FF
     - +21.6 ps
     - +20.0 ps
   * - port skew at SS
     - 56.5 ps (at most 50)
     - 49.3 ps
   * - placed cells
     - 52,999
     - 53,395
   * - hold buffers
     - 14,953 (6,891 after the tree, 92 on the global routes, 7,970 in the routed repair)
     - 15,354 (6,891, 92, 8,371)
   * - power, drop VDD, VDD_IBC, VSS
     - 278.1 mW, 1.00%, 1.54%, 2.07%
     - 278.1 mW, 1.04%, 1.54%, 2.07%
   * - SLVT share
     - 6.2%
     - 6.2%

The own checks on this layout: flat timing passes (setup +21.7 ps at SS in func and +17.0 ps in
func_off, hold +13.6 ps at FF, every shift session passes); the netlist simulations pass, each
fault copy failing as it must; the drop at 1.25 times power is 2.8% on VSS, 2.1% on VDD_IBC and
1.3% on VDD (pass); the floorplan check passes (1.1998:1, signal wiring on M2 to M7 only); the
SLVT share is 6.2%. The clamp check fails, as on every layout so far, on 1,552 of the 1,564
partition outputs (see run suni_ibc clamp trials).

The clock latency is 530 ps, the skew 73 ps and the worst clock-pin slew 36 ps. The pin orders of
both levels and the bump sources are the same as before. The partition was built again from the
same files before this run, and its whole sign-off passed again with the same figures (setup
+117.8 ps, hold +12.9 ps).
