release 1.1
===========

The release run of commit c9f5c3d, release 1.1 cut again after run *suni_ibc flat setup*. Its
first cut, commit 4e8f4d7, missed the release's flat setup target (run *release 1.1 first cut*);
c9f5c3d differs from it in the routed repair's setup kept in hand (30 ps in place of 20) and in
documents and run records. The run started from a clean checkout (``git clone`` of the
repository, with the lock folder beside it) and an empty build folder, on the machine's 15 cores:

#. ``make signoff SIGNOFF_ARGS=--record JOBS=7`` (23:47 to 02:07 UTC): both levels synthesized
   and laid out from their sources, the top on its fixed 4 threads; each level's whole sign-off
   with ``--record``, which wrote the figures of ``runs/signoff.csv``; then the project's own
   checks, the hand-off included.
#. ``signoff run signoff/ibc_window.toml -j 4 --release`` (00:14 to 00:45 UTC), once the
   partition's sign-off in step 1 had passed.
#. ``signoff run signoff/suni_ibc.toml -j 9 --release`` (01:54 to 02:59 UTC), once the top's
   sign-off in step 1 had recorded its figures, beside step 1's own checks.

Verdicts
--------

``make signoff``::

    SIGNOFF PASS ibc_window: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS suni_ibc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    make signoff: every step passed

``--release``::

    SIGNOFF PASS ibc_window: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS suni_ibc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks (inside ``make signoff``)::

    threshold check: pass (SLVT 0.0%, at most 25.0%)            partition
    floorplan check: pass
    threshold check: pass (SLVT 7.4%, at most 25.0%)            top
    FLAT TIMING PASS
    scan-window                  pass    SCAN PASS 4 chains, 2414 shifts
    scan-top                     pass    SCAN PASS 26 chains, 3425 shifts
    scan-top-clamp-held          pass    SCAN PASS 26 chains, 7112 shifts, clamp flops held at 1
    reset                        pass    RESET PASS 558 checks over 400 clk cycles, ...
    power-off-1, -2, -4, -8, -F  pass    POWER PASS ..., no unknown output and no always-on
    power-partial-groups         pass        flop turned unknown
    scan-top-clamp-fault         failed as it must: SCAN FAIL 9406 errors in 7112 shifts
    scan-window-gate-fault       failed as it must: SCAN FAIL 3228 errors in 2414 shifts
    power-no-clamp-no-restart    failed as it must: POWER FAIL 25 errors (...)
    clamps: 1564 partition outputs checked, largest pin-to-clamp distance 3.443 um ...; 0 faults
    port registers: 1024 engine input bits of 48 ports checked; ...; 0 faults
    rail       partition %     top %     sum %   x1.25 %   limit %  verdict
    VDD                  -    1.2387    1.2387    1.5484      3.00  ok
    VDD_IBC         0.1673    1.5500    1.7173    2.1466      3.00  ok
    VSS             0.1710    0.9177    1.0887    1.3609      3.00  ok
    IR MARGIN PASS

Flat timing (both levels' netlists and parasitics)::

    design     corner mode      setup_wns_ps setup_tns_ps  hold_wns_ps  hold_tns_ps  verdict
    suni_ibc   slow  func              21.5          0.0         34.8          0.0  PASS
    suni_ibc   slow  func_off          21.5          0.0         34.8          0.0  PASS
    suni_ibc   slow  shift            430.3          0.0         34.8          0.0  PASS
    suni_ibc   fast  func             209.6          0.0         11.6          0.0  PASS
    suni_ibc   fast  func_off         209.6          0.0         11.6          0.0  PASS
    suni_ibc   fast  shift            654.4          0.0         11.6          0.0  PASS

The flat worst setup path is still ``axi_bvalid`` into ``u_outbound.u_master.outstanding[9]``, now
at +21.5 ps, which meets the release's target of no worse than release 1.0's +20.1 ps.

Hand-off (``make handoff`` inside ``make signoff``)::

    HANDOFF LAYOUT PASS ibc_window: abstract 185.004 x 106.650 um as the die, 633 pins, ...
    HANDOFF LAYOUT PASS suni_ibc: abstract 420.400 x 350.400 um as the die, 2297 pins, ...
      keep-out 197.700 0.000 222.700 25.000 um clear, ...
    view against flat: PASS slow: 2295 ports, 4576 checks, largest difference setup -13.3 ps
      (eng0_rd_ctu[1]), hold -13.5 ps (axi_bvalid), tolerance 20 ps, not judged: rst_n hresetn
    view against flat: PASS typical: ... setup -10.2 ps, hold -11.0 ps
    view against flat: PASS fast: ... setup -7.2 ps, hold -6.5 ps
    manifest: 53 files in .../build/handoff/MANIFEST.tsv, generated files at c9f5c3d84f66

Layout against trial Q and the first cut
----------------------------------------

The top's final DEF and netlist equal those of trial Q of run *suni_ibc flat setup* byte for
byte. The partition's final DEF, netlist, abstract and slow and fast Liberty views equal the
first cut's byte for byte, and so release 1.0.1's. Everything before the routed repair is the
first cut's: 727 tree buffers, the same global routes and no setup buffer kept there.

.. list-table:: Figures of the top
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.0.1 (= release 1.0)
     - release 1.1 first cut
     - release 1.1
   * - setup and hold slack
     - +13.9 ps and +10.7 ps
     - +24.1 ps and +11.1 ps
     - +29.1 ps and +11.0 ps
   * - flat setup and hold (own check)
     - +20.1 ps and +11.1 ps
     - +17.6 ps and +11.6 ps
     - +21.5 ps and +11.6 ps
   * - clock latency (mean arrival) at SS, TT, FF
     - 516, 396, 326 ps
     - 387, 308, 266 ps
     - 387, 308, 266 ps
   * - clock skew, port skew, clock-pin slew
     - 58, 32.6, 41.9 ps
     - 58.7, 38.2, 37.7 ps
     - 58.8, 38.4, 37.7 ps
   * - synthesized and placed cells
     - 27,863 and 56,484
     - 27,863 and 45,207
     - 27,863 and 45,213
   * - hold buffers and delay cells
     - 10,886
     - 4,127
     - 4,130
   * - cell area
     - 8,322 um2
     - 7,202 um2
     - 7,203 um2
   * - power at the workload (top's own cells)
     - 278.8 mW (24.1 mW)
     - 277.6 mW (22.9 mW)
     - 277.6 mW (22.9 mW)
   * - static drop
     - VDD 0.53%, VDD_IBC 1.55%, VSS 0.65%
     - VDD 1.24%, VDD_IBC 1.55%, VSS 0.92%
     - VDD 1.24%, VDD_IBC 1.55%, VSS 0.92%
   * - SLVT share
     - 13.0%
     - 7.4%
     - 7.4%
   * - wire length
     - 1,170,790 um
     - 1,166,640 um
     - 1,165,558 um

The top's DRC judged no marker (398,071 markers of rules that stock blocks break too, not judged).
Coverage 99.8% of lines and branches and mutants 100% and 100% at the top; at the partition with
``--release`` 100% of lines and branches and 93.3% and 85% of its mutants by its own bench.

The release's skew and port skew targets stay missed, each 0.1 to 0.2 ps further from them than
in the first cut, after the routed repair's extra sizing (the cause of that 0.1 to 0.2 ps was not
traced); the other targets of the release are met.

Both levels' sign-offs passed in ``make signoff`` and with ``--release``, and the own checks and
the hand-off pass, so release 1.1 is signed off at both levels. The whole run took from 23:47 to
02:59 UTC, 3 hours 12 minutes.

CI
--

``.ci/run`` on a clean clone of commit 3dd576b, with an empty HOME and only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE`` in the environment, at a lower priority beside step 3: exit 0 in
1,021 seconds (17 minutes), within the 20 minutes. Nothing that CI runs changed after that commit.
