release 1.1 first cut
=====================

Release 1.1 was first cut at commit 4e8f4d7, and this is its release run. Its flat setup missed
the release's target (+17.6 ps against +20.1 ps), which run *suni_ibc flat setup* then met with
30 ps of setup in hand at the routed repair. Release 1.1 was cut again at commit c9f5c3d with that
change alone, and run *release 1.1* records it; the figures below are the first cut's.

The release run of commit 4e8f4d7, from a clean checkout (``git clone`` of the repository, with the
lock folder beside it) and an empty build folder, on the machine's 15 cores. A first attempt at
commit a7526a0 (20:06 UTC) was stopped after 18 minutes: its partition came out of the tree stage different from
release 1.0.1's, because the partition shares the post-tree script whose scan reorder and delay
cells were meant for the top. Commit 4e8f4d7 applies them to the top alone; a partition build from
the tree stage on then gave release 1.0.1's final DEF byte for byte, and the run was started again:

#. ``make signoff SIGNOFF_ARGS=--record JOBS=14`` (20:25 UTC): both levels synthesized and laid
   out from their sources, the top on its fixed 4 threads. The partition's whole sign-off passed
   and recorded the same 15 figures as before. The top's whole sign-off then stopped with errors in
   five checks (power, ir, drc, sdc, exceptions) because the disk had filled (``errno=28`` while
   the DRC wrote its windows), from the trial folders of run *suni_ibc area recovery trials*. The
   step was stopped at 21:10 UTC before its own checks, and the trial folders were removed.
#. ``signoff run signoff/suni_ibc.toml --record --only
   bench,placement,size,exceptions,constrained,slack,power,routing -j 8`` on the same build
   (21:10 to 21:31 UTC), which renews the top's 16 figures in ``runs/signoff.csv`` (the sign-off
   refuses ``--record`` together with ``--release``, and a run with ``--only`` is no sign-off).
   At the same time ``signoff run signoff/ibc_window.toml -j 4 --release`` (21:10 to 21:38 UTC).
#. ``signoff run signoff/suni_ibc.toml -j 10 --release`` (21:31 to 22:31 UTC), the top's whole
   sign-off, judged against the figures of step 2.
#. The project's own checks, each by the command that ``make own-checks`` runs for it (21:33 to
   21:40 UTC, beside step 3): the top's floorplan, threshold-voltage and bump-source checks that
   ``make signoff`` runs before the top's sign-off, flat timing, the netlist simulations and their
   faults, the clamp check and the engine-port register check; after step 3 the drop margin at
   1.25 times the power and ``make handoff JOBS=6``.

Verdicts
--------

``make signoff``, partition::

    SIGNOFF PASS ibc_window: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Step 2::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL suni_ibc (not signed off): 8 passed; not applicable: record; not run: ...

``--release``::

    SIGNOFF PASS ibc_window: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS suni_ibc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks::

    floorplan rc=0, vt rc=0 (SLVT 7.4%, at most 25.0%), sources rc=0
    FLAT TIMING PASS
    scan-window                  pass    SCAN PASS 4 chains, 2414 shifts
    scan-top                     pass    SCAN PASS 26 chains, 3425 shifts
    scan-top-clamp-held          pass    SCAN PASS 26 chains, 7112 shifts, clamp flops held at 1
    reset                        pass    RESET PASS 558 checks over 400 clk cycles, 22 control
                                         outputs and the data outputs known
    power-off-1 ... partial      pass    no unknown output and no always-on flop turned unknown
    clamps: 1564 partition outputs checked, largest pin-to-clamp distance 3.443 um; 0 faults
    port registers: 1024 engine input bits of 48 ports checked; 0 faults
    rail       partition %     top %     sum %   x1.25 %   limit %  verdict
    VDD                  -    1.2387    1.2387    1.5484      3.00  ok
    VDD_IBC         0.1673    1.5500    1.7173    2.1466      3.00  ok
    VSS             0.1710    0.9177    1.0887    1.3609      3.00  ok
    IR MARGIN PASS

Flat timing (both levels' netlists and parasitics)::

    design     corner mode      setup_wns_ps setup_tns_ps  hold_wns_ps  hold_tns_ps  verdict
    suni_ibc   slow  func              17.6          0.0         34.8          0.0  PASS
    suni_ibc   slow  func_off          17.6          0.0         34.8          0.0  PASS
    suni_ibc   slow  shift            429.0          0.0         34.8          0.0  PASS
    suni_ibc   fast  func             208.6          0.0         11.6          0.0  PASS
    suni_ibc   fast  func_off         208.6          0.0         11.6          0.0  PASS
    suni_ibc   fast  shift            654.4          0.0         11.6          0.0  PASS

The flat worst setup path runs from ``axi_bvalid`` to ``u_outbound.u_master.outstanding[9]``, a
path of the top alone, 17.6 ps against release 1.0's 20.1 ps: the release target of no worse flat
setup is missed by 2.5 ps. The top's own sign-off reads its worst setup at +24.1 ps.

Layout against trial L and release 1.0.1
----------------------------------------

The top's tree, hold counts and global routes equal trial L's of run *suni_ibc area recovery
trials* (727 tree buffers, 2,201 hold cells after the tree, 48 on the global routes, no setup
buffer kept there, 1,878 in the routed repair), and so do its sign-off figures. The partition's
final DEF, netlist, abstract and slow and fast Liberty views are byte for byte release 1.0.1's.

.. list-table:: Figures of the top
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0.1 (= release 1.0)
     - release 1.1
   * - setup and hold slack
     - +13.9 ps and +10.7 ps
     - +24.1 ps and +11.1 ps
   * - flat setup and hold (own check)
     - +20.1 ps and +11.1 ps
     - +17.6 ps and +11.6 ps
   * - clock latency (mean arrival) at SS, TT, FF
     - 516, 396, 326 ps
     - 387, 308, 266 ps
   * - clock skew, port skew, clock-pin slew
     - 58, 32.6, 41.9 ps
     - 58.7, 38.2, 37.7 ps
   * - synthesized and placed cells
     - 27,863 and 56,484
     - 27,863 and 45,207
   * - hold buffers and delay cells
     - 10,886
     - 4,127
   * - cell area
     - 8,322 um2
     - 7,202 um2
   * - power at the workload (top's own cells)
     - 278.8 mW (24.1 mW)
     - 277.6 mW (22.9 mW)
   * - static drop
     - VDD 0.53%, VDD_IBC 1.55%, VSS 0.65%
     - VDD 1.24%, VDD_IBC 1.55%, VSS 0.92%
   * - SLVT share
     - 13.0%
     - 7.4%
   * - wire length
     - 1,170,790 um
     - 1,166,640 um

Hand-off
--------

``make handoff JOBS=6`` after step 3 (22:32 to 22:41 UTC), on the built layouts::

    HANDOFF LAYOUT PASS ibc_window: abstract 185.004 x 106.650 um as the die, 633 pins, ...
    HANDOFF LAYOUT PASS suni_ibc: abstract 420.400 x 350.400 um as the die, 2297 pins, ...
      keep-out 197.700 0.000 222.700 25.000 um clear, ...
    view against flat: PASS slow: 2295 ports, 4576 checks, largest difference setup -13.3 ps
      (eng0_rd_ctu[1]), hold -13.5 ps (axi_bvalid), tolerance 20 ps, not judged: rst_n hresetn
    view against flat: PASS typical: ... setup -10.2 ps, hold -11.0 ps
    view against flat: PASS fast: ... setup -7.1 ps, hold -6.7 ps
    manifest: 53 files in .../build/handoff/MANIFEST.tsv, generated files at 4e8f4d7608f7
    make handoff rc=0

The views agree with flat timing less closely than in release 1.0 (6.4 and 6.3 ps), within the
20 ps tolerance.

Both levels' sign-offs passed with ``--release``, the partition's also in ``make signoff``, and
the own checks and the hand-off pass, so release 1.1 is signed off at both levels. The whole run
took from 20:25 to 22:41 UTC, 2 hours 16 minutes, with the stop and the disk clean-up in it.
The top's DRC judged no marker (398,602 markers of rules that stock blocks break too, not judged,
against 395,281 in release 1.0.1). Coverage 99.8% of lines and branches and mutants 100% and
100% at the top; at the partition 93.3% and 85% of its mutants by its own bench at the release.

CI
--

``.ci/run`` on a clean clone of commit f4ae49c, with an empty HOME and only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE`` in the environment: exit 0 in 888 seconds (14.8 minutes), within
the 20 minutes. An earlier one at 4e8f4d7, run at a lower priority beside the release run, took
1,012 seconds and also exited 0.
