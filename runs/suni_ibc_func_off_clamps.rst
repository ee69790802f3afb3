suni_ibc func_off clamps
========================

In ``func_off`` the partitions are off and clamped, and their outputs should reach the top only
as zeros, with every path out of a partition ending at its clamp. Flat timing of release 1.1 read
the same figures in ``func`` and ``func_off`` at both corners, and the paths out of the
partitions were in fact timed through open clamps in both modes.

Cause
-----

The constraints held the output of the POWER.clamp register (``u_regs.power_clamp``) in
``func_off``. Since each partition's clamps were given a local copy of the clamp bit (run *suni_ibc
local check copies*), the four ``ibc_clamp`` instances read the registers ``clamp_copy[3:0]``,
and a case analysis constant does not pass a register. The clamp enables were therefore left
free, and every path from a partition output through its AND2 clamp into the response crossbar,
the progress and credit registers and the scan outputs stayed timed as in ``func``.

The value of 0 on the old line was right for its pin. Synthesis keeps the registers' polarity,
and the flops (DFFHQNx1, SDFHx1 after the scan swap) give the bit only on QN, which an inverter
turns into the clamp input. In the synthesized netlist ``clamp_copy[0]$_SDFF_PP1_/QN`` drives
``INVx1`` to ``u_clamp0.clamp``, so QN = 0 means clamped.

Fix
---

The ``func_off`` block of ``constraints/suni_ibc.sdc`` now holds POWER.clamp and the four
``clamp_copy`` registers (commit 1406485). The copies are found by the name ``clamp_copy*``, and
the file stops with an error unless exactly four are found. Each output pin takes the value for
clamped from its name (0 on QN, 1 on Q, an error on anything else). POWER.clamp stays held,
because the crossbar's ``clamp_on`` and the control's ``port_on`` read it directly. With a copy of
the synthesized netlist in which one register was renamed, the file stopped with::

    Error: suni_ibc.sdc, 58 suni_ibc.sdc: func_off needs the 4 clamp_copy registers, found 3

On the synthesized top in OpenROAD the held clamps read ``u_clamp0.clamp`` = 1,
``u_clamp0.pass`` = 0 and every clamp output 0. The final netlist keeps the names
(``SDFHx1_ASAP7_75t_R \clamp_copy[0]$_SDFF_PP1_``), and the hand-off's writer (OpenSTA's
``write_sdc``, as ``flow/scripts/handoff_sdc.tcl`` runs it) gives five held QN pins from the same
file::

    set_case_analysis 0 [get_pins {clamp_copy[0]$_SDFF_PP1_/QN}]
    ...
    set_case_analysis 0 [get_pins {u_regs.power_clamp$_SDFFE_PP1P_/QN}]

Check
-----

Flat timing now counts the setup and hold paths through the partitions' output pins in every
session with partitions, unconstrained ones included (commits 3a8a4d8 and 60c31fa). In
``func_off`` any such path that goes on into the top fails the session, and in ``func`` a count
of zero fails it. OpenSTA ends the path of a held clamp at the clamp input as an unconstrained
endpoint, where the layout tool reports no path at all, so those endpoints are counted apart and
allowed. The test has a second small top with an AND clamp behind each partition output, read
from a copy of the clamp register (commit a41e3dd)::

    flat case clamp_on: passes as it should
    flat case clamp_held: passes as it should
    flat case clamp_upstream: fails as it should (FLAT-TIMING FAIL flat_clamp_top slow func_off:
      4 timed paths leave the partitions into the top (setup 2, hold 2), so a clamp is not held)
    flat case clamp_on_held: fails as it should (FLAT-TIMING FAIL flat_clamp_top slow func: no
      timed path leaves the partitions into the top in func (setup 0, hold 0), so a zero in
      func_off would prove nothing)
    FLAT TIMING TEST PASS

Figures
-------

The synthesized top (27,869 cells) was timed in OpenROAD with the partition's final views, ideal
clocks and no parasitics. The final layout was built again at commit a41e3dd and timed flat at
commit 60c31fa (``make -f tools/flat_timing.mk flat-timing``), with the old constraints run beside
it for ``func_off``. Each cell gives the endpoints reached through the 1,564 partition output pins and
the worst slack among them.

.. list-table:: Paths through the partition output pins, setup and hold
   :header-rows: 1
   :widths: 26 12 20 20 22

   * - netlist, corner
     - constraints
     - ``func``
     - ``func_off``
     - ``func_off`` flat verdict
   * - synthesized, SS
     - old
     - 916 (+283.3 ps), 916 (+142.3 ps)
     - 916 (+283.3 ps), 916 (+142.3 ps)
     - not run
   * - synthesized, SS
     - new
     - 916 (+283.3 ps), 916 (+142.3 ps)
     - 0, 0
     - not run
   * - synthesized, FF
     - old
     - 916 (+458.8 ps), 916 (+66.7 ps)
     - 916 (+458.8 ps), 916 (+66.7 ps)
     - not run
   * - synthesized, FF
     - new
     - 916 (+458.8 ps), 916 (+66.7 ps)
     - 0, 0
     - not run
   * - final, SS
     - old
     - not run
     - 916 (+82.5 ps), 916 (+136.2 ps)
     - FAIL
   * - final, SS
     - new
     - 916 (+82.9 ps), 916 (+136.2 ps)
     - 0, 0
     - PASS
   * - final, FF
     - old
     - not run
     - 916 (+360.0 ps), 916 (+37.3 ps)
     - FAIL
   * - final, FF
     - new
     - 916 (+360.0 ps), 916 (+37.3 ps)
     - 0, 0
     - PASS

With the old constraints the flat log of ``func_off`` lists the paths out of the partitions worst
first::

    into the top: max u_window1/u_write_buffer.wr_done$_SDFF_PP0_/QN ->
      u_progress1.progress_row[3]$_SDFFE_PP0P_/D (82.5 ps)                          (SS)
    into the top: min u_window0/u_read_path.own_rsp_data[182]$_DFFE_PP_/QN ->
      u_crossbar.rsp_data[182]$_DFF_P_/D (37.3 ps)                                  (FF)

The flat summary of the new layout equals run *release 1.1*'s in every mode
(+21.5 / +34.8 ps at SS, +209.6 / +11.6 ps at FF in ``func`` and ``func_off``), because the worst
paths of the top, from ``axi_bvalid`` into the outstanding-write count, do not cross a partition.

The sign-off's slack check on the rebuilt layout (``signoff run signoff/suni_ibc.toml -j 4 --only
slack``) passed 54 of 54 items with setup +29.1 ps and hold +11.0 ps, as in release 1.1, and the
constraints it wrote for ``func_off`` hold the same five QN pins.

Not checked
-----------

No whole sign-off was run, so its constraint, exception and clock checks did not read the change.
The hand-off was not written again, so its ``func_off`` constraints of release 1.1 still hold
POWER.clamp alone until the next ``make handoff``. The paths from the top into the partitions'
input pins (956 setup and 956 hold endpoints on the synthesized top at SS) stay timed in
``func_off``, which is pessimistic only and was left as it is. The
change of the copies' D input to POWER.clamp and two earlier samples of it was not in the RTL
for these runs. The constraints do not reach anything upstream of the copies, so the change
should need no edit here, as long as the registers keep the name ``clamp_copy`` and stay four.
