suni_ibc first sign-off
=======================

The top was built from synthesis to GDS at commit a715188 in 6 minutes on eight threads, with
the partition of run *ibc_window resized outline* as its abstract, views and GDS. Detailed routing
ended with no violation. The whole sign-off then ran on four threads. It was stopped after 68
minutes, while the DRC deck was on its 56th of 350 windows (about three and a half minutes a
window) and gate simulation and mutants were still running, so those three checks have no result
from this run. The checks that finished:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - what it found
   * - lock, size, design, equiv, rtl, grid, macros, placement, routing, lvs
     - pass
     - LVS of the merged GDS, with the four partitions' own GDS, passed 7 of 7 items
   * - parasitics, corners, clocks, constrained, sdc, power, coverage, bench
     - pass
     - port registers within the mean-arrival window in every mode and corner
   * - structure
     - fail
     - ``ahb_htrans[0]``, ``ahb_hwdata[10]`` and ``ahb_hwdata[11]`` unread and not listed
   * - crossings
     - fail
     - the bridge handshake, the two reset pins and the held bridge data had no entry
   * - exceptions
     - fail
     - eight exceptions without a comment of their own; the SDC was edited while the run
       read it, so its line numbers were partly stale
   * - electrical
     - fail
     - 42 pins over the 320 ps slew limit at SS: ``test_mode`` at the partitions (1.28 ns)
       and their clamps, and long nets to the outbound packers; ``scan_out[25]`` had no buffer
   * - slack
     - fail
     - setup -65.5 ps at SS (31 endpoints, -1.54 ns), hold -2.1 ps at FF (one endpoint)
   * - ir
     - fail
     - VSS 2.62% against the top's 2.1%; VDD 1.36%, VDD_IBC 1.98%

The report lines::

    fail setup/func/SS: -0.065512 ns (at least 0), eng1_wr_blk[4] to
      u_engine1.u_write.successor_row[2]$_SDFFE_PP0P_/D; 31 of 22237 endpoints miss, by 1.542 ns
    fail hold/func/FF: -0.002147 ns (at least 0), axi_bvalid to
      u_outbound.u_master.outstanding[4]$_SDFF_PP0_/D; 1 of 22191 endpoints miss
    fail drop/VSS: 2.618 % (at most 2.1), 18.3 mV at u_window3 (376.027, 233.742)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[25]

Fixes that followed: the unread inputs and the crossings are listed with their reasons in the
top's configuration; every exception has its own comment; ``test_mode`` gets a buffer tree like
``scan_en``; every scan output keeps a buffer; repairs keep 20% of the slew limit in hand and long
nets get repeaters at placement; hold repair aims at 15 ps; the M8 and M9 mesh straps go from 1.6
to 2.4 um and each pad feeds its straps at five points. The setup miss is the engine 1 write
port's position compare (suni_ibc second route); it is left for the routed layout.
