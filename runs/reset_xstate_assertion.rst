Four-state reset check and the sweep-slot assertion
===================================================

The first ``make signoff`` from a clean checkout (commit 28d401b) ran the four-state reset
check on the RTL. Every output was known after reset, but the check failed because the
simulation had reported assertion errors during reset::

  ERROR: rtl/iotlb_slice_in.sv:223: [ProcAssertFail] concurrent assertion failed
         Time: 556  Scope: reset_xstate_tb.dut.g_slice[0].u_slice.u_in.sweep_slot_guaranteed
  ...
  check_reset_xstate: FIGURE unknown_outputs 0
  check_reset_xstate: FAIL the bench did not pass (exit 1)

The assertion ``sweep_slot_guaranteed`` was added in commit 2bb2a7c with
``disable iff (reset)``. A slice takes its reset from a spine register, which is unknown until
the first clock edge after ``rst_n`` falls. An unknown disable condition does not switch the
assertion off, so it fired at that edge in all eight slices. The two-state bench never sees an
unknown reset, and the earlier four-state runs predate the assertion.

Fix
---

The assertion is now disabled unless the reset is known to be low
(``disable iff (reset !== 1'b0)``). No synthesized logic changed: the slice netlist from
synthesis is identical, so the layout was not rebuilt for this change.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Before
     - After
   * - ``check-reset-xstate``, unknown outputs
     - 0
     - 0
   * - ``check-reset-xstate``, assertion errors
     - 8
     - 0
   * - ``check-reset-xstate`` verdict
     - FAIL
     - PASS

The testbench in the simulator
------------------------------

The same assertion had made every testbench run that starts from unknown register values end
with exit status 1 in the simulator, as ``runs/bench_mutants.rst`` recorded before the fix. On
the frozen RTL with the testbench of commit 3c8600e, ``make sim`` (``tools/sim.mk``, two
threads) passes all twelve runs, each with exit status 0 and ``BENCH PASS``, in 37 s::

  sim: +test=array +seed=11 passed
  12 passed, 0 failed
