suni_ibc reset and power faults
===============================

Two faults were reported at the top's ports. At the start of a core reset an engine's
``rsp_data`` could carry a dropped read's data while ``rsp_valid`` was low. After POWER was
changed while the block was enabled, the recovery that the interface gives (disable, idle, frame
start) either never reached STATUS.idle or left a partition's PROGRESS ahead of or behind the new
frame's commits.

Causes
------

The engine output data register in the crossbar has no reset and loads the partition data chosen
by ``select_own`` and ``select_nbr`` in every cycle. Those selects clear only at the end of the
first cycle of the synchronized reset, so the register took the due read's data at the same edge
that cleared ``response_valid``.

A partition whose clock stops holds its last ``wr_done``, and the progress unit counted it in
every cycle of the stop. Writes that the port register passed to a stopped partition were counted
(credit and position queue entry) but never reached its buffer. With the clamp set, the top kept
draining the partition while the clamp removed the ``wr_done`` pulses, so the credits never came
home. A frame start resets neither the credits nor the queue pointers, so the top's bookkeeping
stayed out of step with the partition until a core reset or a restart.

Fix
---

Commit 66f3c8a:

- the crossbar's data selects are ANDed with the synchronized reset;
- drains stop while POWER.clamp is set or POWER.clock_enable is clear;
- the clock gates stop two cycles after POWER.clock_enable clears (and start at once), so a drain
  already taken ends in a ``wr_done`` on a clocked edge;
- the clamp copies set three cycles after POWER.clamp (and clear one cycle after it), so that
  ``wr_done`` is not clamped;
- the progress units count a write only when the partition's clock takes it, a ``wr_done`` only
  in the cycle after a gated edge (``part_clocked``), and are reset by a restart only when the
  partition's clock takes it;
- the health term that turns reads in flight into errors includes POWER.clamp, so reads to a
  clamped partition get ``rsp_err`` from the same cycle as before.

The interface's row on POWER changes while enabled now gives the recovery: CTRL = 0, POWER =
0b100 written back, STATUS.idle, CTRL = 0x3.

Tests
-----

Two bench runs were written from the interface and the fault reports, on the RTL before the fix.
The sign-off allows twelve runs, so four earlier runs were merged into two
(``+test=backpressure,saturate`` and ``+test=power,disable``).

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - run
     - before the fix (bf9ab31)
     - after (66f3c8a with the new bench)
   * - ``+test=reset_response``
     - fails in the 24 reset starts three cycles before a due response, on every
       engine: ``engine 0 rsp_err 0 rsp_data bb5c85c1... with rsp_valid low``
     - passes, 33,446 cycles
   * - ``+test=power_change +seed=1``
     - fails: ``STATUS.idle still 0 after 4000 cycles`` after 0b000, 0b001 and
       0b101 written in mid-frame
     - passes, every POWER value but 0b100 twice, each followed by a checked
       frame, 319,697 cycles

The check that ``rsp_data`` and ``rsp_err`` are zero with ``rsp_valid`` low had been off while
``rst_n`` was low and for six cycles after it. It is now on in every cycle of every run. In 42
tries of 0b000 on the old RTL, idle rose in 8, and each of those frames passed, so the wrong
PROGRESS of the report was not reproduced here. A copy with the queue pointers left unreset
showed it (a PROGRESS behind a written block, a read let through early, a read that hung), so
the new PROGRESS check in ``power_change`` catches that symptom.

Netlist simulation
------------------

The power-down bad input ``+fault=no_clamp_no_restart`` no longer fails on the fixed netlist
(POWER PASS), because the top counts no ``wr_done`` and selects no response of a stopped
partition, clamped or not. The bad input is now a copy of the top's netlist with partition 0's
``wr_done`` clamp tied open and the D input of ``part_clocked`` tied to 1, which fails with 979
checks of a flop turned unknown (commits a1dbb2d and 9db6796). The clamps stay, since an
unpowered partition's outputs float.

Not checked
-----------

- The bench still does not check the acceptance cycles of a read behind an opening write, so a
  drain hold shortened to four cycles passes it once the RTL's two drain-hold assertions are
  removed (tried on a scratch copy, all twelve runs of the old list passed).
- A core reset taken with the rail off is still not simulated.
