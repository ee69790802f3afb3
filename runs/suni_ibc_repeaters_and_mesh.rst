suni_ibc repeaters and mesh
===========================

After the first sign-off, the top was built again with the fixes listed in its record and with
the AXI write lanes masked in the RTL. Four layouts of that state did not route.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - global route (setup after its repair)
     - detailed route
   * - 2.4 um mesh, old RTL
     - M8 and M9 straps of 2.4 um
     - -140.1 ps
     - clean after 11 minutes (600 markers at the 8th pass, mostly M6 shorts)
   * - repeaters every 120 um
     - ``repair_design -max_wire_length 120`` at placement, 967 repeaters
     - stopped: congestion (GRT-0116), 146% near the AXI pins
     - not run
   * - repeaters every 200 um
     - as above, at 200 um
     - -147.8 ps
     - 10,257 markers left, unrouted nets
   * - 2.4 um mesh, new RTL
     - none beyond the fixes
     - -258.2 ps (-471.7 before its repair)
     - 23,156 markers at the first pass (15,131 M6 shorts), 11,004 left, unrouted nets

The first routed top (1.6 um mesh) had no marker after three minutes. The wider straps leave the
same M7 and M6 grid, so we have no direct explanation for the M6 shorts. But every layout with
them routed badly, so the mesh went back to 1.6 um. Repeaters at placement crowded the bands
next to the partitions, so long nets are left to the repair as before.

The engine 1 ports set the setup slack in every trial. With the masked AXI lanes the placement
moved, and engine 1's write port registers sit about 440 um of wire from its pins. That made
its paths 100 ps worse at global route than in the first route.
