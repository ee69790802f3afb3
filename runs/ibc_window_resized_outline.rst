ibc_window resized outline
==========================

The partition's outline was sized again from the trial route (finding R9 of the design review).
Clock gating had left 51.2% of the 378-row core used, so the core now has 365 rows
(200.232 x 98.55 um), and 378 x 51.2 / 53 gives that height. The flow ran from the floorplan to
the GDS and views in 52 s on eight threads, and the whole sign-off with ``--record`` took 12
minutes on six. The abstract is now written with its obstructions clipped at the outline (see
suni_ibc first route).

The utilization script on the final DEF::

    core 19732.9 um2, utilization 53.06% without fill (target 53.0% +/- 1.0)
    utilization check: pass

The sign-off ended::

    figures: ... die_area_um2=19733 core_area_um2=19733 cell_area_um2=2009.2 wire_length_um=1.8506e+05
      power_mw=61.903 period_ns=1 setup_slack_ns=0.11784 hold_slack_ns=0.012871 ...
    SIGNOFF PASS ibc_window: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
      faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 378 rows (full sign-off 2)
     - 365 rows
   * - utilization (own script)
     - 51.2%
     - 53.06%
   * - setup slack, SS
     - +114.7 ps
     - +117.8 ps
   * - hold slack, FF
     - +11.9 ps
     - +12.9 ps
   * - cell area
     - 1,993 um2
     - 2,009 um2
   * - drop, VDD and VSS
     - 0.17%
     - 0.17%
   * - power
     - 61.9 mW
     - 61.9 mW

The smaller core cost no timing. The drop at 1.25 times the full-rate power and flat timing
inside the top were not judged by this run.
