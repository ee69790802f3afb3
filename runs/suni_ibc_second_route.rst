suni_ibc second route
=====================

The top was taken from synthesis to global routing with the partition's resized and clipped
abstract, the new clock-tree settings and 26 scan ports. Placement met setup (+31.6 ps at SS
on estimated wires), and the ten top chains hold 1,128 to 1,130 ``clk`` flops and 101 ``hclk``
flops.

Clock tree
----------

Unbounded, the tree builder spent skew on timing and gave a ``clk`` tree of 326 to 580 ps with
254 ps of skew. The port registers then sat far from the mean arrival that the port budgets
count from, and the repair after the tree put in 7,749 hold buffers, most of them behind the
engine inputs::

    [INFO CTS-0901]  Latency 326.3 - 580.4 ps, skew 254.1 ps, largest slew at a register 37.9 ps
    [INFO RSZ-0046] Found 2401 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7749 hold buffers.

With ``-max_skew 40`` the builder reports 25.5 ps of skew of its own, but gated registers still
arrive about 70 ps after free ones, and the derates (5% each way, no pessimism removed against a
port's reference register) widen that at every port path. Hold took 7,400 buffers again.

Global routing
--------------

The stock repair after global routing stopped the run. It found 14,251 nets into or over blocks
that it wanted sharper edges on, inserted 57,982 buffers in 48,023 nets, and global routing then
found 14% of the die asking for more than detailed routing can fill, up to 354% near (20.5,
273.6) um::

    [INFO RSZ-0038] Inserted 57982 buffers in 48023 nets.
    [ERROR GRT-0232] Routing congestion too high.

The router's own messages of this run are quoted in the tools' log excerpts.

Before that repair the global routes had no edge without free tracks (2.2% of the die above
100%, 141% at worst near the AXI pins). The repair buffers nets that cross a partition on M7
against coupling, which no limit of the specification asks for. The flow's repair after global
routing is now skipped, and a hook (``top_grt_repair.tcl``) repairs setup and hold alone. That run
routed globally, and its repair left::

    worst slack max -130.6
    worst slack min 8.0
    tns max -4922.7

after 7,392 more hold buffers. Detailed routing then finished in under three minutes with no
violation.

The failing paths
-----------------

The worst 80 endpoints are the engine write ports' expected and successor registers, their clock
gates, and the read ports' check registers. The worst one starts at ``eng1_wr_blk[6]``, on the
west edge at y = 140 um, and ends at ``u_engine1.u_write.successor_done`` at (287, 292) um, next
to the progress counters in the north band. The path carries 150 ps of input buffering on the
long wire, and its capture register is clocked 100 ps before the port's reference register::

    1111.5 ^ input external delay
    1667.9   data arrival time
    1611.4 ^ u_engine1.u_write.successor_done$_SDFFE_PP1P_/CLK
    -109.5   slack (VIOLATED)

A first fix held each engine's write and read port registers in its own band by an inclusive
region beside its pins (suni_ibc port regions).
