release 1.0
===========

The release run of commit bc8c41f, from a clean checkout (``git clone`` of the repository) with
an empty build folder, on the machine's 15 cores:

#. ``make signoff SIGNOFF_ARGS=--record JOBS=14``: both levels synthesized and laid out from their
   sources (the layout flow on six threads), the whole sign-off of each with ``--record``, then
   the project's own checks and the hand-off. 59 minutes (09:37 to 10:37 UTC).
#. ``signoff run signoff/ibc_window.toml -j 4 --release`` and
   ``signoff run signoff/suni_ibc.toml -j 10 --release``, side by side, each with its own output
   folder. 49 minutes (10:37 to 11:25 UTC), both together.
#. ``make handoff``, which found the final layouts and views in place and collected, read back
   and listed them again. 7 minutes (11:25 to 11:32 UTC).

The whole run took 1 hour 55 minutes. The checkout had the lock folder beside it, so the ``lock`` check
compared the limits with it (2 of 2 items passed at both levels). ``--record`` rewrote
``runs/signoff.csv`` in the checkout; that file, committed after the run, is its output.

Verdicts
--------

``make signoff``::

    SIGNOFF PASS ibc_window: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN suni_ibc (not signed off): 28 passed; open: drc; not applicable: frozen, antenna,
      rebuilt, faults, record
    FLAT TIMING PASS
    IR MARGIN PASS
    manifest: 53 files in .../build/handoff/MANIFEST.tsv, generated files at bc8c41fd7d77
    make signoff: every step passed

``--release``::

    SIGNOFF PASS ibc_window: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL suni_ibc (not signed off): 29 passed; failed: drc; not applicable: frozen,
      antenna, rebuilt, faults

With ``--release`` nothing may stay open, so the top's pending DRC item counts as failed there
(exit 1); without it the same result reads SIGNOFF OPEN. Both runs passed ``record`` against
the figures that step 1 wrote.

The top's one open item is the pending tool row on its DRC::

    OPEN  drc          3 of 4 items passed
            fail rule/M4.S.2: 8 of 'Min. horizontal spacing between M4 : 40nm' at (188.52, 79.79)
            in suni_ibc, (188.54, 79.79) in suni_ibc, (231.94, 186.87) in suni_ibc and 5 more
            note: the deck ran on 310 of the die's 1548 windows; --seed draws others

All eight markers lie at x 168.3 um in their partition's own frame, the pin edge of an SRAM
column, as in the earlier runs (run suni_ibc DRC with version 1.6d). So the block is not signed
off.

At a release the sign-off counts only each design's own bench for its mutants. The partition's
were 93.3% of all and 85% of the control mutants there (bars 85% and 70%), against 96.7% and
100% with the top's bench counted too (*suni-ibc bench report*, section Surviving mutants).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``ibc_window``
     - ``suni_ibc``
   * - setup at SS, hold at FF
     - +160.2 ps, +12.5 ps
     - +13.9 ps, +10.7 ps
   * - flat timing, both levels' netlists and parasitics (own check)
     - 
     - setup +20.1 ps (SS), hold +11.1 ps (FF), shift +380.9 ps
   * - port skew, clock latency (SS), clock skew, clock-pin slew
     - 13.2 ps, 170 ps, 20 ps, 25.0 ps
     - 32.6 ps, 516 ps, 58 ps, 41.9 ps
   * - cells, synthesized and placed
     - 7,391 and 10,460
     - 27,863 and 56,484 (98,324 placed in all)
   * - SLVT share (own script)
     - 0.0%
     - 13.0%
   * - area
     - 19,731 um2, 52.96% used
     - 147,308 um2 (420.4 x 350.4 um)
   * - power at the workload
     - 61.9 mW
     - 278.8 mW, four partitions included
   * - drop VDD (VDD_IBC at the top) / VSS
     - 0.17% / 0.17%
     - VDD 0.53%, VDD_IBC 1.55%, VSS 0.65%
   * - drop of both levels at 1.25 times the power (own check)
     - 
     - VDD 0.66%, VDD_IBC 2.15%, VSS 1.02% (limit 3%)
   * - coverage, lines and branches
     - 100%, 100%
     - 99.8%, 99.8%
   * - mutants, all and control
     - 96.7%, 100% (93.3%, 85% at the release)
     - 100%, 100%
   * - DRC
     - deck clean
     - 8 markers of M4.S.2 (tool item)

The own checks: the clamp check (1,564 outputs, at most 3.443 um from the pin), the engine-port
register check (1,024 input bits, 0 faults), the netlist simulations (scan of 4 and 26 chains, the
reset run, the power-down runs with each partition alone, all four, and the partial groups) with
each fault failing as it must, the top's floorplan check, and the hand-off, whose Liberty agreed
with flat timing within 6.4 ps of setup and 6.3 ps of hold at every corner::

    view against flat: PASS slow: 2295 ports, 4576 checks, largest difference setup -6.4 ps
      (eng0_rd_row[5]), hold +6.3 ps (eng0_rd_row[5]), tolerance 20 ps, not judged: rst_n hresetn

The layout repeats that of run suni_ibc partition straps: the same repair and routing figures at
every stage, and the same sign-off figures. The pin orders and the bump list that the run wrote
equal the committed ``doc/pins/`` and ``flow/suni_ibc/bumps.csv``. The layout pictures in
``doc/images/`` were drawn from this run's final DEFs by ``make pictures``.
