suni_ibc final sign-off
=======================

The top's final layout comes from the RTL, constraints and flow as committed at RTL freeze
(commit 43ebb91; later commits change no input of the layout but comments in the SDC): the 2.4 um
M8 and M9 mesh, slew and capacitance margins of 20%, hold repair to 15 ps, the ``test_mode`` tree
and the kept scan output buffers. The flow took 14 minutes on six threads, 11 of them in detailed
routing, which ended with no marker. The flow repeats exactly at a fixed netlist, as every
rebuild of the partition and of the top at other thread counts showed.

The whole sign-off ran without the DRC deck in 42 minutes on six threads, and the DRC deck in a
run of its own on three threads (next section)::

    FAIL  electrical   10 of 19 items passed, 778 s
        fail slew/func/SS: 42 pins over; worst rebuffer8066/A 0.5705 ns (at most 0.32),
          u_outbound.u_master.axi_wdata[43]$_SDFFE_PP0P_/D 0.4952 ns (at most 0.32)
    FAIL  slack        52 of 54 items passed, 781 s
        fail setup/func/SS: -0.060542 ns (at least 0), u_engine1.u_read.sample_by[0]$_DFF_P_/QN
          to u_engine1.u_read.check_pass$_SDFF_PP0_/D; 223 of 22237 endpoints miss, by 2.03 ns
    PASS  ir           3 of 3 items passed, 1936 s
    SIGNOFF FAIL suni_ibc (not signed off): 25 passed; failed: slack, electrical, levels,
      record; not applicable: frozen, antenna, rebuilt, faults; not run: drc

``levels`` failed because the partition's last whole run was older than a change of a top RTL
file that its bench reads, and ``record`` because the top had no row in ``runs/signoff.csv``. The
partition's whole sign-off was run again (SIGNOFF PASS, 28 checks), and then the top's, without
the DRC deck, with ``--record`` on eight threads in 32 minutes::

    SIGNOFF PARTIAL suni_ibc (not signed off): 26 passed; open: slack, electrical; not
      applicable: frozen, antenna, rebuilt, faults, record; not run: drc

``runs/signoff.csv`` holds that run's figures (power 278 mW for the block, the four partitions
included).

.. list-table::
   :header-rows: 1

   * - figure
     - first sign-off (a715188)
     - final
   * - setup at SS
     - -65.5 ps, 31 endpoints
     - -60.5 ps, 223 endpoints, TNS -2.03 ns
   * - hold at FF
     - -2.1 ps
     - +8.6 ps
   * - slew misses at SS
     - 42 (``test_mode`` 1.28 ns)
     - 42 (long packer nets, 570 ps)
   * - drop VDD, VDD_IBC, VSS
     - 1.36%, 1.98%, 2.62%
     - 0.97%, 1.54%, 2.07% (limit 2.1%)
   * - placed cells, cell area
     - not read
     - 52,462, 8,115 um2 (utilization 53.9%)
   * - power at the workload
     - not read
     - 278 mW
   * - coverage, mutants
     - coverage passed, figure not read; mutants not finished
     - 99.8% lines, 99.8% branches; 30 of 30 and 20 of 20
   * - clock latency, skew
     - not read
     - 542 ps, 130 ps (port skew 42 ps)

The drop now meets the top's share on every rail. VSS binds: with the partitions' bumps shared
four VDD_IBC and four VSS each, VDD_IBC reads 1.54% and VSS 2.07%, so the share of finding R10
stays as it is. At 1.25 times the power and with the partition's own 0.17%, the worst rail is
VSS at (2.07 + 0.17) x 1.25 = 2.8% against 3% (``scripts/check_ir_margin.py``).

Flat timing of both netlists (``make -f tools/flat_timing.mk flat-timing``) gave setup -57.7 ps
at SS in func and func_off and hold +4.5 ps at FF, and passed shift at both corners. The top's
own layout check passed (1.1998:1, channels 10.008 um, nothing in the keep-out below M8, every pin
on its edge, signal wiring on M2 to M7), and the SLVT share is 6.2%.

DRC
---

The DRC deck ran in a run of its own on three threads in 83 minutes, on 350 of the die's 1,748
windows::

    FAIL  drc          3 of 4 items passed, 4991 s
        fail rule/V2.S.2: 2 of 'Min. corner-to-corner spacing between two V2 instances—both
          with a 5 nm M3 end-cap : 23nm' at (430.02, 283.56) in suni_ibc, (430.04, 283.56) in
          suni_ibc; stock blocks have none
        note: 344845 markers lie in 16 rules that stock blocks break too, and are not judged

Both markers lie between two of the top's own V2 vias, 50 nm above partition 3's north edge. The
router kept the technology LEF's rules (the routing check passes), and those do not hold this
corner rule. An ECO of the two vias on the routed database is left to do.
