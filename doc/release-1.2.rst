==================================
Auckland-IOTLB release 1.2 notes
==================================

Release 1.2 hands the block to chip integration in two speed grades, as
one hard macro, ``iotlb_top``, with eight copies of the hardened slice
``iotlb_slice`` and 64 ``fakeram_256x64`` SRAM macros, on ASAP7. The 900 MHz
grade continues release 1.1, and the 1 GHz grade is new. Both grades have
the same RTL, function, hit latency, lookup rate, outlines, floorplan, pins
and scan chains. They differ in the core clock, the bound on crossings and
the slice's port budgets. Release 1.2 replaces release 1.1.

Release commit
==============

The release commit is 78f8492, which adds the records of the run.
``make signoff SIGNOFF_FLAGS=--record`` was run from a fresh clone of commit
188efae with an empty build folder. It signed off the four configurations of
the two grades and ran every project check of each grade, all passing, in
one run of 3 hours 15 minutes. ``make handoff`` and ``make handoff-read``
ran in the same clone and passed (``runs/release_1.2.rst``). The release
commit changes only records and documents. An earlier run of commit da22e39
gave the same layouts, byte for byte, and the same figures, but one own
check of the 1 GHz grade failed there on a missing model of the LVT clock
gate (fixed in f424a48), and passed only when run again.

Changes since release 1.1
=========================

* The 1 GHz grade: its constraints (``constraints/*_1ghz.*.sdc``), design
  files and sign-off configurations, built with ``make GRADE=1ghz`` in
  ``build/1ghz``. The core clock is 1.000 ns, and crossings and
  asynchronous resets are bounded to 1.0 ns. The port budgets of the top
  are the specification's outside delays, the same as at 900 MHz.
* The slice's port budgets of the 1 GHz grade are derived from the top's
  spine timing at 1 GHz (the specification, Speed grade at 1 GHz).
* RTL, in both grades: the register file registers delivered responses
  before it counts them or logs a fault, so a read shows a response one
  cycle later than before, and the response crossbar adds credits that
  leave on a port's ready one cycle later without moving any credit pulse.
  The ready pins now end at flops. Hit latency and lookup rate are
  unchanged.
* The change stage gives a clock gate whose enable falls short of its setup
  margin the LVT gate of its size. Two gates of the 1 GHz top took it.
* The top's bump points are written from the grid's settings into
  ``signoff/iotlb_top.bumps.toml``, which both grades' configurations read.
* ``make signoff`` signs off both grades side by side, and ``make handoff``
  and ``make handoff-read`` write and read a set for each grade.

What is delivered
=================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL of both levels, shared by both grades
     - ``rtl/``, with the file lists in ``design.json`` and ``designs/``
   * - Specification, interface and integration notes
     - ``doc/specification.rst``, ``doc/interface.rst``,
       ``doc/integration.rst``
   * - Hand-off set of each grade: GDS, abstract LEF, Liberty at SS, TT and
       FF, timing and LVS netlists, SPEF and the SDC of both modes for each
       level, with ``FIGURES.rst`` and a ``MANIFEST``
     - ``build/handoff`` (900 MHz) and ``build/1ghz/handoff`` (1 GHz) after
       ``make handoff``; the release's manifests are quoted in
       ``runs/release_1.2.rst``
   * - Constraints of both modes of each grade
     - ``constraints/``
   * - Layout flow, with its change stage on the routed database
     - ``flow/``, ``mk/``, and the tool commands in ``tools/``
   * - Testbench, reference model and protocol models
     - ``tb/``, ``model/``, ``murphi/``
   * - Sign-off configurations and the project's own checks
     - ``signoff/``, ``scripts/``, ``tests/cases/``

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
The figures against each target, for both grades, are in the
README.

Known limits and estimates
==========================

* The SRAM macro has a typical-only timing and power view. Every timing
  figure of a path through an SRAM, at every corner, the power figures, the
  static IR drop and the current of each bump are estimates.
* Hold at the 1 GHz grade is met with +9.3 ps at the slice and +8.1 ps at
  the top, below the change stage's 10 ps margin, which the stage reported.
  Flat hold of the whole block at FF reads +1.8 ps in the 900 MHz grade and
  +0.7 ps in the 1 GHz grade, on input port paths whose 0 ps minimum delay
  the flat session counts from another reference register than sign-off's
  top. Both pass and are the thinnest margins of the block.
* On the release's 1 GHz top, the top's part of the ``req_valid`` path is
  0.1 ps over its slice budget and that of ``flush_done`` 41 ps over it.
  Each level meets its own constraints and flat timing passes, so the sum
  fits, but those two budgets no longer bound the top. A second round of
  budgets, derived from the release's top, is met by the released slice in
  every group (``runs/release_1.2.rst``); it is not in this release's
  constraints.
* Four of sign-off's 30 mutants over all modules survive at the top and
  three at the slice, in both grades, against a bar of 26; in control logic
  one of 20 at the top and three at the slice. Top mutants 2 and 18 are
  caught by the slice watch in the project's simulator runs, which
  sign-off's bench may not bind (``runs/bench_mutants.rst``).
* The cell counts differ from the plan, for the reasons given in the
  specification.
* Top chains 0 to 18 and slice chains 0 to 10 have an odd count of scan
  flops (381 and 305), and every scan flop of the kit inverts, so those
  chains return their input inverted (``doc/integration.rst``, Scan
  hookup). The register file's new stage made the top's chains 5 flops
  longer than in release 1.1.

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
