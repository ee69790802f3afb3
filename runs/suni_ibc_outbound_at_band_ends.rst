suni_ibc outbound SRAMs at the band ends
========================================

After the routed repair (run suni_ibc routed repair) the top still missed setup by 14.8 ps and
60 pins broke the slew limit, all on nets between the engine bands and the outbound packers. Each
``fakeram_256x128`` is 84 um tall, and the pair stood back to back at the centre of the 92 um
north band, so every east-west net of the band had to cross it on M5 to M7 or squeeze through the
4 um above and below it. The router named the cause itself: 1,916 violations were left after
five rounds, the count had stalled at about 1,530, and most of the wires over blocks lay over
``u_outbound.u_sram_high.u_macro``. Its messages are quoted in the tools' log excerpts.

The SRAMs cannot be turned: their pins are reached only by M4 wires along the macro's west edge
(record ibc_window rotated SRAM row). So the low half now stands at the west end of the band,
facing east, and the high half at the east end, facing west, each flush with the outer edge of
its partition (``flow/scripts/top_macros.tcl``). The band between them is open.

Trials
------

The first trial (x6) also put each half's AXI write data pins above its own SRAM. It was
reviewed against the requirements and the plan on its routed layout (findings F1 to F4 in
*suni-ibc design review*):

* F1: the high SRAM's clock buffer had taken the nearest leaf, which also fed partition 3's
  clock gate and is early by the partition's own insertion delay, so that SRAM was clocked
  240 ps before its registers. The SRAM buffers now never take such a leaf
  (``flow/scripts/post_cts.tcl``).
* F4: the placer kept the AXI W registers in the middle of the band anyway, so split pins only
  lengthened the wires. The AXI pins are back at the middle of the north edge.

.. list-table::
   :header-rows: 1

   * - trial
     - global route overflow
     - setup at SS (sign-off)
     - slew misses at SS
     - other
   * - centre pair (run suni_ibc routed repair)
     - 25,150 tracks
     - -14.8 ps, 29 endpoints
     - 60
     - clocks pass
   * - x6: SRAMs at the ends, AXI lanes split
     - 617 tracks
     - -2.9 ps, 1 endpoint (``axi_bvalid`` into a 10-bit add)
     - 1 (324.8 ps)
     - clocks fail: engine 1 port registers 81 ps behind the mean arrival (at most 50)
   * - x10: AXI pins back at the middle, SRAM leaf fixed, routed tree evened, repair keeps the
       tree
     - 1,433 tracks
     - passes
     - 0
     - clocks fail narrowly: 55.2 ps at SS, 10 of 2,375 port registers; two engine inputs lost
       their port buffers (``port_buffers`` fails)

The port registers of engines 1 and 2 sit at the south ends of the west and east bands, on the
longest branches of the tree. The tree is balanced on estimated wires, and these branches came
out about 35 ps slower once routed: at the tree step the engine 1 write data registers were 3 to
38 ps behind the mean, after routing 24 to 76 ps. The evening of the routed tree
found no round that kept every other check, and was taken back.

Final run
---------

The last trial had lost two port buffers: the repair on the global routes had taken out the
buffers of ``eng2_wr_blk[0]`` and ``eng3_wr_valid``. The hook after global routing now gives
every signal port a buffer of its own after its repair, and keeps it, and the routed repair keeps
port buffers too. The top was run again from the route stage on the same tree, in 6.8 minutes on
six threads (the flow repeats the tree step byte for byte at six and at eight threads). In the
router's timing the routed design read +8.5 ps of setup and -31.1 ps of hold with 31 slew misses;
the slew repair on 25 nets routed clean, the evening of the tree was taken back (its skew rose
from 184 to 230 ps), and one round of timing repair gave +21.0 ps and +22.5 ps.

The whole sign-off but the DRC deck ran on nine threads in 25 minutes, with ``--record``::

    PASS  electrical   19 of 19 items passed, 323 s
    PASS  slack        54 of 54 items passed, 325 s
    OPEN  clocks       22 of 24 items passed, 1170 s
        fail port_skew/func/SS/clk: 0.056482 ns (at most 0.05),
          u_engine2.u_write.port_data[3]$_DFFE_PP_/CLK at 0.5868, mean 0.5303; 10 of 2375 port
          registers over
    PASS  ir           3 of 3 items passed, 1499 s
    SIGNOFF PARTIAL suni_ibc (not signed off): 27 passed; open: clocks; not applicable: frozen,
      antenna, rebuilt, faults, record; not run: drc

.. list-table::
   :header-rows: 1

   * - figure
     - centre pair (run suni_ibc routed repair)
     - this run
   * - setup at SS
     - -14.8 ps, 29 endpoints
     - +6.6 ps
   * - hold at FF
     - +1.5 ps
     - +21.6 ps
   * - slew misses at SS, TT, FF
     - 60, 26, 22
     - 0
   * - port skew at SS
     - 38 ps
     - 56.5 ps (at most 50)
   * - clock latency, skew, clock-pin slew
     - 545 ps, 130 ps, 40 ps
     - 530 ps, 79 ps, 37 ps
   * - placed cells, cell area
     - 44,796, 7,449 um2
     - 52,999, 8,077 um2 (53.9% used)
   * - hold buffers
     - 7,346
     - 14,953 (6,891 after the tree, 92 on the global routes, 7,970 in the routed repair)
   * - power at the workload
     - 277.3 mW
     - 278.1 mW
   * - drop VDD, VDD_IBC, VSS
     - 0.88%, 1.54%, 2.07%
     - 1.00%, 1.54%, 2.07% (limit 2.1%)
   * - SLVT share
     - 7.4%
     - 6.2%

The routed repair keeps 20 ps of hold at every path to cover the gap between the flow's and the
sign-off's port timing, and that doubled the hold buffers. Only port paths need the margin; a
repair that keeps it on them alone is left to do.

The own checks on this layout: flat timing passes (setup +4.5 ps at SS in func and func_off,
hold +13.6 ps at FF, every shift session passes); the netlist simulations pass, each fault copy
failing as it must; the drop at 1.25 times power is 2.8% on VSS (pass); the floorplan check
passes (1.1998:1, channels 10.008 um, nothing in the keep-out below M8, the SRAMs at their ends,
every pin on its edge, signal wiring on M2 to M7); the SLVT share is 6.2%; the pin order is
unchanged.

The DRC deck ran on this layout in a run of its own, on eight threads in 33 minutes, after the
layout had been built again from the same commit (the route stage's figures came out the same)::

    FAIL  drc          3 of 4 items passed, 1961 s
        fail pending/*: nothing fails under the pending row suni_ibc:drc: remove the row
        note: the deck ran on 350 of the die's 1748 windows; --seed draws others
        note: 343091 markers lie in 16 rules that stock blocks break too, and are not judged

So the two V2.S.2 markers of the layout before it are absent from the 350 windows that the deck
drew, with the V2 blockages at the partition edges, and every judged rule is clean there. The only failure is the
pending row, which the next run no longer carries.
