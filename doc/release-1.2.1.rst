====================================
Auckland-IOTLB release 1.2.1 notes
====================================

Release 1.2.1 mends a fault of the APB bridge in both speed grades and
replaces release 1.2. An APB reset that asserted just before the edge that
ends an access's setup phase could make the core side serve a register
write of mixed bits, one that was never issued. The bridge now takes its
reset from a synchronizer of its own that changes only at a clock edge, so
an access that meets an APB reset is either not performed or performed
exactly once as issued. Function, ports, registers, hit latency, lookup
rate and the APB access cycle counts are otherwise as in release 1.2.

The top of each grade is laid out again from the mended RTL with the same
scripts, floorplan, pins and outline. The slices do not change: they are
rebuilt from the same inputs and give release 1.2's sign-off figures.

Release commit
==============

``make signoff SIGNOFF_FLAGS=--record`` was run from a fresh clone of commit
7af2f66 with an empty build folder. It signed off the four configurations of
the two grades and ran every project check of each grade, all passing, in
one run of 2 hours 2 minutes. ``make handoff`` and ``make handoff-read`` ran
in the same clone and passed (``runs/release_1.2.1.rst``). The commits after
7af2f66 change only records and documents.

Changes since release 1.2
=========================

* RTL: ``iotlb_reset_clocked``, a reset synchronizer whose second stage has
  no clear, gives the APB bridge its reset. Its output falls at the first
  ``apb_pclk`` edge in reset and rises at the same edge as the output of
  ``iotlb_reset_sync``. Every bridge flop and the start of an access take
  it, and only ``apb_pready`` keeps the direct gate, so it still falls at
  once. The synchronizer's second stage is a scan flop on chain 19, which
  now holds 57 flops and returns its input inverted.
* The bridge sees an APB reset at the first ``apb_pclk`` edge after
  ``apb_presetn`` falls, so an access whose request rises at that edge is
  performed (``doc/interface.rst``, APB access across an APB reset alone).
* The other APB inputs must meet their input timing at every ``apb_pclk``
  edge through an APB reset (``doc/integration.rst``, the ``apb_presetn``
  row).
* ``make check-apb-reset-race`` models the race with two copies of the top
  and fails on release 1.2's bridge. It is one of the project's own checks
  and runs in CI.
* The interface document, the specification and the integration notes
  state several rules more exactly, among them the access after an APB
  reset that takes 7 cycles, the context table's pseudo-LRU update, the
  folds' bit groups, and the clear and enable rules of the counters. None
  of these changes what the block does.
* The fault log change that was built as an ECO on release 1.2's tops is
  not in this release. It stands in ``eco/`` outside the build
  (``eco/README.rst``).

Sign-off verdicts
=================

::

  SIGNOFF PASS iotlb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS iotlb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS iotlb_slice_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS iotlb_top_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every project check of both grades passed in the same run
(``900mhz: own-checks: PASS`` and ``1ghz: own-checks: PASS``), and sign-off's
lock check passed in all four configurations. ``signoff/pending`` is empty.
The figures against each target, for both grades, are in the README.

Known limits and estimates
==========================

* The SRAM macro has a typical-only timing and power view. Every timing
  figure of a path through an SRAM, at every corner, the power figures, the
  static IR drop and the current of each bump are estimates.
* The APB inputs must meet their input timing through an APB reset. A
  master whose reset clears its outputs asynchronously can still leave a
  register write with mixed bits, because the block decides at the edge
  that ends a setup phase whether to perform the access.
* Hold is met with +9.9 ps (900 MHz) and +9.5 ps (1 GHz) at the top and
  +9.3 ps at the 1 GHz slice, below the change stage's 10 ps margin, which
  the stage reported. Flat hold of the whole block at FF reads +9.1 ps and
  +1.2 ps, on input port paths at their 0 ps minimum delay.
* On the release's 1 GHz top, the top's part of ``req_valid``, of the level
  inputs and of the slice outputs other than the responses is over its
  slice budget by 18.4, 19.3 and 56.5 ps. Each level meets its own
  constraints and flat timing passes at +23.5 ps, so the sums fit.
* Four of sign-off's 30 mutants over all modules survive at the top and
  three at the slice, in both grades, against a bar of 26; in control logic
  one of 20 at the top and three at the slice. Top mutants 2 and 18 are
  caught by the slice watch in the project's simulator runs, which
  sign-off's bench may not bind (``runs/bench_mutants.rst``).
* The cell counts differ from the plan, for the reasons given in the
  specification.
* ``FAULT_LOG`` keeps the latest fault, so the fault that started an error
  can be lost under a later one (design review row E1).

What was not run
================

* No dynamic IR drop was run, and no electromigration limit was checked,
  because the kit's technology LEF carries no current-density limits.
* Sign-off found nothing to judge in its antenna check, because the kit has
  no antenna rules.
* The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no devices.
* The Murphi models (``make model``) are not part of ``make signoff`` or
  CI and were not run for the release.
* No simulation of the routed netlists with back-annotated delays was run.
