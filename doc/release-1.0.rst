==================================
Auckland-IOTLB release 1.0 notes
==================================

Release 1.1 replaces this release (``doc/release-1.1.rst``).

Release 1.0 hands the block to chip integration as one hard macro,
``iotlb_top``, with eight copies of the hardened slice ``iotlb_slice`` and 64
``fakeram_256x64`` SRAM macros, on ASAP7 at a 900 MHz core clock.

Release commit
==============

The release commit is dfb6582. ``make signoff SIGNOFF_FLAGS=--record`` and
then ``make handoff`` were run from a fresh clone of it with an empty build
folder (``runs/release_1.0.rst``). Later commits add records, documents and
a fix to the worst-paths report (d33073e); none changes the RTL, the
constraints, the layout flow or what sign-off reads.

What is delivered
=================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL of both levels, frozen at commit bf4f327
     - ``rtl/``, with the file lists in ``design.json`` and ``designs/``
   * - Specification, interface and integration notes
     - ``doc/specification.rst``, ``doc/interface.rst``,
       ``doc/integration.rst``
   * - Hand-off set: GDS, abstract LEF, Liberty at SS, TT and FF, timing
       and LVS netlists, SPEF and the SDC of both modes for each level,
       with ``FIGURES.rst`` and a ``MANIFEST`` of sizes, SHA-256 sums and the
       commit
     - ``build/handoff`` after ``make handoff``; the release's manifest is
       quoted in ``runs/release_1.0.rst``
   * - Constraints of both modes
     - ``constraints/``
   * - Layout flow, with its change stage on the routed database
     - ``flow/``, ``mk/``, and the tool commands in ``tools/``
   * - Testbench, reference model and protocol models
     - ``tb/``, ``model/``, ``murphi/``
   * - Sign-off configuration and the project's own checks
     - ``signoff/``, ``scripts/``, ``tests/cases/``

Sign-off verdicts
=================

::

  SIGNOFF PASS iotlb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS iotlb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every project check passed (``own-checks: PASS``), and ``signoff/pending``
is empty. The figures against each target are in the README.

Known limits and estimates
==========================

* The SRAM macro has a typical-only timing and power view. Every timing
  figure of a path through an SRAM, at every corner, the power figures, the
  static IR drop and the current per bump are estimates.
* Four of sign-off's 30 mutants over all modules survive at the top and
  three at the slice, against a bar of 26; in control logic one of 20 at
  the top and three at the slice. Top mutants 2 and 18 are caught by the
  slice watch in the project's simulator runs (``make sim``), which
  sign-off's bench may not bind, because it looks inside the design. The
  others have their reasons in ``runs/bench_mutants.rst``; top 12 lies in a
  compare group that no range reaching a slice uses.
* The cell counts differ from the plan. The slice is smaller, because five
  ways would need 80 SRAM macros against the specification's 64, and the
  top's own logic is about twice the plan. The specification gives the
  routed sizes and their reasons.
* Hold is met with +9.5 ps at the slice, +6.0 ps at the top and +6.0 ps in
  the flat timing of the whole block at FF. The top's worst end, a scan
  shift path, stays below the change stage's 10 ps margin, and the stage
  said that it fell short of it. Setup is met with +109.1 ps at the slice, +37.7 ps
  at the top and +27.0 ps flat, all with the 35 ps setup uncertainty on top.
* The change stage reads hold 1.6 ps below a session that reads the wires
  before the constraints, and sign-off reads its own extraction. The stage
  errs towards more repair; the gaps were not closed
  (``runs/eco_stage.rst``).
* Slice chains 0 to 10 and top chain 18 have an odd count of scan flops,
  and every scan flop of the kit inverts, so those chains return their
  input inverted (``doc/integration.rst``, Scan hookup).
* The current per bump is an average of each rail's current over its bumps.
  The drop analysis gives the drop at each node, not the current of each
  bump.

What was not run
================

* No dynamic IR drop was run, and no electromigration limit was checked,
  because the kit's technology LEF carries no current-density limits.
* Sign-off found nothing to judge in its antenna check, because the kit has
  no antenna rules.
* Sign-off's DRC covered the windows that its deck drew; the SRAM macros
  have no layout and stay empty cells in both GDS files.
* The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no devices.
* The Murphi models (``make model``) are not part of ``make signoff`` or
  CI and were not run for the release.
* The hand-off reading times the set flat with the project's own extraction
  (the SPEF files of the set); sign-off's figures come from its own
  extraction, and the two were compared, not made equal
  (``runs/handoff_read.rst``).
* No simulation of the routed netlists with back-annotated delays was run.
  Sign-off's gate-level check ran every bench run on the synthesized and
  the final netlists with cells taken from Liberty and no delays.
