suni_ibc placement margin
=========================

The second attempt at the engine port paths gave placement and its repair 100 ps more setup
uncertainty on ``clk`` (130 ps in place of 30) in the global placement and detailed placement
stages, for the skew and derates that the tree adds at port paths. The constraints were read
again after the tree as usual. The settings went in as hooks for that trial run only (its own
build folder) and are not part of the flow.

.. list-table::
   :header-rows: 1

   * - stage
     - without margin (suni_ibc second route)
     - with margin
   * - placement, WNS at 30 ps
     - +31.6 ps
     - +55.8 ps (-44.2 ps at 130 ps)
   * - hold buffers after the tree
     - 7,400
     - 7,487
   * - global route, before its repair
     - -246.7 ps setup, -121.7 ps hold
     - -375.0 ps setup, -67.4 ps hold
   * - global route, after its repair
     - -130.6 ps, TNS -4.9 ns
     - -195.2 ps, TNS -9.8 ns
   * - hold buffers at global route
     - 7,392
     - 12,286

Placement looked better, but the global routes were slower and took two thirds more hold buffers,
so the margin was dropped.

Port margin
-----------

A third attempt gave only the ``clk`` port budgets 100 ps more at placement (engine ports 500 ps
in place of 400, AXI ports 600 in place of 500), since only port paths lack the credit for common
clock path. Placement met that tighter budget within 36.2 ps (about +64 ps at the real budgets),
and global routing ended at -97.1 ps after its repair, against -130.6 ps without. But the
placement was more crowded. Detailed routing took 21 minutes and ended with 5 violations, and
extraction stopped on four shorts::

    [WARNING RCX-0572] Net net10594 touches metal of another net.
    [ERROR RCX-0577] 4 faults of the layout; no parasitics are kept.

The margin was dropped as well. The engine port paths stay with the placer, and their miss is
left to the routed layout.
