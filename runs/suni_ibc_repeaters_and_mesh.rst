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

Two more trials of the masked RTL went back to the 1.6 um mesh:

.. list-table::
   :header-rows: 1

   * - trial
     - global route (setup after its repair)
     - detailed route
   * - masked RTL, 1.6 um mesh
     - -150.9 ps
     - 22,035 markers at the first pass (15,527 M6 shorts), 9,870 left
   * - as above, with the engine control inputs 100 ps late at placement
     - -190.4 ps
     - 798 markers left, four shorts stopped the extraction

Without the mask, both meshes routed clean (the first route with 1.6 um, and the first trial
above with 2.4 um), and with it no mesh or placement setting did. The masking puts 256 gates
next to the AXI pins in the crowded middle of the north band (146% of routing capacity there at
global route). So the mask was taken back, and the 2.4 um mesh stays. The layout of the 2.4 um
trial (old RTL) is the top's final layout; the committed files rebuild it.

The engine 1 ports set the setup slack in every trial. The placement puts engine 1's write port
registers next to the progress counters, about 440 um of wire from its pins.
