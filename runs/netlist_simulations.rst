netlist simulations
===================

The project's own four-state simulations ran on the final netlists of both levels (the partition
of run *ibc_window resized outline* and the top of run *suni_ibc final sign-off*) with
``make -f tools/netlist_sim.mk netsim netsim-faults``, in 96 s on four threads.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - scan shift, partition
     - SCAN PASS 4 chains (803, 803, 803 and 801 flops), 2414 shifts
   * - scan shift, top
     - SCAN PASS 26 chains, 3395 shifts (partition chains through the clamps, nine ``clk``
       chains of 1,128 to 1,130 flops, the ``hclk`` chain of 101)
   * - scan shift, top, clamp flops held at 1
     - SCAN PASS 26 chains, 7092 shifts (finding R8)
   * - reset from unknowns
     - RESET PASS 558 checks over 400 ``clk`` cycles, 22 control outputs and the data outputs
       known
   * - power down and up, partitions 0, 1, 2, 3 alone and all four
     - POWER PASS, no unknown output and no always-on flop turned unknown (finding R6)

Each chain's length and inversions come from a trace of the netlist (``scripts/scan_chains.py``).
The power bench forces every output pin and every state element of a switched-off partition to
unknown, from the rail drop until the rail returns. Reads and AXI bursts after power-up returned
their data.

Every bench was seen to fail on a bad input in the same run::

    scan-window-gate-fault       failed as it must: SCAN FAIL 1614 errors in 2414 shifts
    trace-cut-link               failed as it must: scan_chains: FAIL: chain 2: cut: pin SI of
                                 u_write_buffer.entry_data[0][91]$_DFFE_PP_ is tied to 1'b0
    reset-short                  failed as it must: RESET FAIL 558 of 558 checks found an unknown
    power-no-clamp-no-restart    failed as it must: POWER FAIL 25 errors (609 checks with an
                                 unknown output, 973 with a flop turned unknown)

A listed miss stays in ``make -f tools/netlist_sim.mk netsim-misses``: after a disable with
partial groups, the last beat of a short AXI burst carries unknowns in the bytes without strobe,
from outbound SRAM words that were never written::

    power-partial-groups         FAIL    9.1 s  exit 1, POWER FAIL 20 errors (1294 checks with an
                                 unknown output, 1294 with a flop turned unknown)

A fix that masked those bytes moved the top's placement so that it no longer routed (record
*suni_ibc repeaters and mesh*), so the interface now states the exception.

Not covered: leaving out only the clamp does not fail the power bench, because the restart also
holds the top's per-partition state and masks the partition's outputs; 968 top flops were never
loaded in these runs, so the check that no flop turns unknown again says nothing about them;
capture with ``scan_en`` low is not simulated.
