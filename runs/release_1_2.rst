release 1.2
===========

The release run of commit bd345ee, which mends the response data at a core reset, the recovery
after a POWER change while enabled (run *suni_ibc reset and power faults*) and the ``func_off``
clamp constraints (run *suni_ibc func_off clamps*). The run started from a clean checkout
(``git clone`` of the repository, with the lock folder beside it) and an empty build folder, on the
machine's 15 cores. It ran the steps of ``make signoff``, with the sign-offs called apart so that
the two levels could overlap:

#. ``make signoff-partition SIGNOFF_ARGS="--record --release" JOBS=7`` (12:11 UTC): the partition
   synthesized and laid out from its sources, its views and its layout checks, all passed. The
   sign-off itself stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with the
   record; write it in a run of your own``, so the two options were given to separate runs.
#. ``signoff run signoff/ibc_window.toml -j 7 --record`` (12:15 to 12:36 UTC).
#. ``make signoff-top SIGNOFF_ARGS=--record JOBS=7`` (12:15 to 13:49 UTC), beside step 2: the top
   synthesized and laid out on its fixed 4 threads from the partition's views of step 1, its
   floorplan, threshold and bump checks, and its whole sign-off with ``--record``.
#. ``signoff run signoff/ibc_window.toml -j 4 --release --out build/signoff/ibc_window.release``
   (12:37 to 13:19 UTC), once step 2 had passed.
#. ``make own-checks JOBS=7`` (13:39 to 14:06 UTC): flat timing, the netlist simulations and their
   faults, the clamp and port-register checks, the drop at 1.25 times the power, which read the
   top's sign-off report once step 3 had written it, and the hand-off.
#. ``signoff run signoff/suni_ibc.toml -j 8 --release --out build/signoff/suni_ibc.release``
   (13:49 to 14:50 UTC), once step 3 had recorded its figures.

Verdicts
--------

Sign-offs::

    SIGNOFF PASS ibc_window: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS suni_ibc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    N/A   record       16 figures were written to runs/signoff.csv, not compared

``--release``::

    SIGNOFF PASS ibc_window: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS suni_ibc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks::

    threshold check: pass (SLVT 0.0%, at most 25.0%)            partition
    floorplan check: pass
    top floorplan check: pass
    threshold check: pass (SLVT 7.3%, at most 25.0%)            top
    FLAT TIMING PASS
    scan-window                  pass    SCAN PASS 4 chains, 2414 shifts
    scan-top                     pass    SCAN PASS 26 chains, 3428 shifts
    scan-top-clamp-held          pass    SCAN PASS 26 chains, 7114 shifts, clamp flops held at 1
    reset                        pass    RESET PASS 558 checks over 400 clk cycles, ...
    power-off-1, -2, -4, -8, -F  pass    POWER PASS ..., no unknown output and no always-on
    power-partial-groups         pass        flop turned unknown
    scan-top-clamp-fault         failed as it must: SCAN FAIL 20397 errors in 7114 shifts
    scan-window-gate-fault       failed as it must: SCAN FAIL 3228 errors in 2414 shifts
    trace-cut-link               failed as it must: ... SI ... is tied to 1'b0
    reset-short                  failed as it must: RESET FAIL 558 of 558 checks found an unknown
    power-open-wr-done-clamp     failed as it must: POWER FAIL 22 errors (70 checks with an
                                 unknown output, 979 with a flop turned unknown)
    clamps: 1564 partition outputs checked, largest pin-to-clamp distance 3.443 um ...; 0 faults
    port registers: 1024 engine input bits of 48 ports checked; ...; 0 faults
    rail       partition %     top %     sum %   x1.25 %   limit %  verdict
    VDD                  -    0.5344    0.5344    0.6680      3.00  ok
    VDD_IBC         0.1673    1.5500    1.7173    2.1466      3.00  ok
    VSS             0.1710    0.7241    0.8951    1.1189      3.00  ok
    IR MARGIN PASS

Flat timing, with the new check of the paths out of the partitions::

    design     corner mode      setup_wns_ps setup_tns_ps  hold_wns_ps  hold_tns_ps  verdict
    suni_ibc   slow  func              41.8          0.0         33.1          0.0  PASS
    suni_ibc   slow  func_off          41.8          0.0         33.1          0.0  PASS
    suni_ibc   slow  shift            472.5          0.0         33.1          0.0  PASS
    suni_ibc   fast  func             219.6          0.0         12.0          0.0  PASS
    suni_ibc   fast  func_off         219.6          0.0         12.0          0.0  PASS
    suni_ibc   fast  shift            652.5          0.0         12.0          0.0  PASS

    func      partition outputs, max paths: 916 go on into the top (worst slack 73.5 ps) ...
    func_off  partition outputs, max paths: 0 go on into the top (worst slack none) ...

The worst paths of both modes do not cross a partition, so ``func`` and ``func_off`` still read
the same worst slacks; the 916 endpoints behind the partition outputs are no longer timed in
``func_off``.

Hand-off::

    HANDOFF LAYOUT PASS ibc_window: abstract 185.004 x 106.650 um as the die, 633 pins, ...
    HANDOFF LAYOUT PASS suni_ibc: abstract 420.400 x 350.400 um as the die, 2297 pins, ...
    view against flat: PASS slow: 2295 ports, 4576 checks, largest difference setup -8.4 ps
      (eng2_rd_ctu[0]), hold +6.9 ps (eng2_rd_ctu[0]), tolerance 20 ps, not judged: rst_n hresetn
    view against flat: PASS typical: ... setup -6.6 ps, hold +6.0 ps
    view against flat: PASS fast: ... setup -4.9 ps, hold +4.7 ps
    manifest: 53 files in .../build/handoff/MANIFEST.tsv, generated files at bd345ee2aad2

Layout
------

The partition's final DEF equals the one built in the working tree from the same commit
(sha256 5cf6ee0b), and its sign-off figures in ``runs/signoff.csv`` did not change. The top's final
DEF and netlist equal those of the layout made from commit 66f3c8a's RTL in run *suni_ibc reset
and power faults* (sha256 14bbcda7 and 0711436e).

.. list-table:: Figures of the top
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - release 1.2
   * - setup and hold slack
     - +29.1 ps and +11.0 ps
     - +33.8 ps and +10.8 ps
   * - flat setup and hold (own check)
     - +21.5 ps and +11.6 ps
     - +41.8 ps and +12.0 ps
   * - port skew at SS, TT, FF
     - 38.4 ps at SS
     - 37.2, 30.7, 27.7 ps
   * - synthesized cells (sign-off figure)
     - 27,863
     - 27,917
   * - placed cells (sign-off figure), hold buffers and delay cells
     - 45,213, 4,130
     - 43,767, 4,119
   * - clock tree buffers of ``clk``, mean register arrival at SS, TT, FF
     - 727, 387, 308, 266 ps
     - 677, 446, 358, 311 ps
   * - clock skew and clock-pin slew (sign-off figures)
     - 58.8 and 37.7 ps
     - 59.7 and 49.5 ps
   * - cell area
     - 7,203 um2
     - 7,195 um2
   * - power at the workload
     - 277.6 mW
     - 277.7 mW
   * - static drop
     - VDD 1.24%, VDD_IBC 1.55%, VSS 0.92%
     - VDD 0.53%, VDD_IBC 1.55%, VSS 0.72%
   * - SLVT share
     - 7.4%
     - 7.3%
   * - wire length
     - 1,165,558 um
     - 1,173,420 um

Both levels' sign-offs passed with ``--record`` and with ``--release``, and the own checks and the
hand-off pass, so release 1.2 is signed off at both levels. The run took from 12:11 to 14:50 UTC,
2 hours 39 minutes.

The top's worst setup path is still ``axi_bvalid`` into the AXI master's outstanding-write count.
The top's DRC judged no marker (404,414 markers of rules that stock blocks break too, in the 310 of
1,548 windows that the deck ran, not judged). Coverage 99.8% of lines and branches and mutants
100% and 100% at the top; at the partition 100% of lines and branches and 96.7% and 100% of its
mutants. The new netlist gave the unchanged scripts another clock tree, with fewer buffers,
later arrivals and slower clock pins; every figure stays within the specification's limits. The
top of release 1.1 (commit c9f5c3d) was laid out again on this machine beside the run, from the
same partition views: its final netlist holds 45,213 cells besides the six macros, 4,130 of them
hold cells, and its tree 727 buffers, as in run *release 1.1*. So the tools repeat, and the change
of the tree comes from the new netlist. What in the netlist moved it this much was not traced.

CI
--

``.ci/run`` on a clean clone of commit 1bf18a8 (bd345ee and a change to the integration notes), with an empty HOME and only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` in the environment, at a lower priority beside
steps 2 and 3: exit 0 in about 20 minutes (12:16 to 12:36 UTC).
