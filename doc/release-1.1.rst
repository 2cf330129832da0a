==================================
Auckland-IOTLB release 1.1 notes
==================================

Release 1.1 hands the block to chip integration as one hard macro,
``iotlb_top``, with eight copies of the hardened slice ``iotlb_slice`` and 64
``fakeram_256x64`` SRAM macros, on ASAP7 at a 900 MHz core clock. It replaces
release 1.0. The RTL, the constraints, the floorplans and the pins are those
of release 1.0.

Release commit
==============

The release commit is 2009cf3. ``make signoff SIGNOFF_FLAGS=--record`` was
run from a fresh clone of commit 9621a82 with an empty build folder, and
``make handoff`` and ``make handoff-read`` then ran in the same clone at
commit 2009cf3 (``runs/release_1.1.rst``). The commits between the two
write the hand-off SDC on the extracted wires, make the top's FF and TT
views wait for the slice's, and add records. None changes the RTL, the
constraints, the layout stages or what sign-off reads, and the hand-off's
layouts and Liberty views are those that sign-off read.

Changes since release 1.0
=========================

* Every layout stage now times the routed wires on OpenROAD's extraction,
  the one that sign-off runs. The router's own extraction gave 8.7% more
  wire capacitance and read the top's worst hold 2.8 ps better than
  sign-off (``runs/extraction.rst``). The change stage now repairs hold to
  its 10 ps margin on sign-off's figures, so the top's hold rose from
  +6.0 ps to +10.1 ps, with 268 own cells fewer than in
  release 1.0.
* The hand-off SPEF files are now OpenROAD's extraction and equal
  sign-off's. The Liberty views of both levels are written from them.
* The hand-off SDC of each mode is written once the extracted wires are in,
  so its port budgets count from the register that sign-off picks at SS.
  Read flat, the set now gives sign-off's worst hold at every mode and
  corner (``runs/handoff_read.rst``).
* The top was synthesized and laid out again, because the slice's views
  changed. Pins, outlines, slice placement and grid are unchanged.
* The integration notes give the current of each bump, from sign-off's
  current map of the top's grid, in place of an average per rail.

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
       quoted in ``runs/release_1.1.rst``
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
  static IR drop and the current of each bump are estimates.
* Four of sign-off's 30 mutants over all modules survive at the top and
  three at the slice, against a bar of 26; in control logic one of 20 at
  the top and three at the slice. Top mutants 2 and 18 are caught by the
  slice watch in the project's simulator runs (``make sim``), which
  sign-off's bench may not bind, because it looks inside the design. The
  others have their reasons in ``runs/bench_mutants.rst``.
* The cell counts differ from the plan. The slice is smaller, because five
  ways would need 80 SRAM macros against the specification's 64, and the
  top's own logic is about twice the plan. The specification gives the
  routed sizes and their reasons.
* Hold is met with +10.2 ps at the slice and +10.1 ps at the top, each at
  the change stage's 10 ps margin. The flat timing of the whole block reads
  +6.2 ps at FF, on an input port path whose 0 ps minimum input delay the
  flat session counts from another reference register than sign-off's top.
  Setup is met with +109.1 ps at the slice, +43.3 ps at the top and
  +38.5 ps flat, all with the 35 ps setup uncertainty on top.
* Slice chains 0 to 10 and top chain 18 have an odd count of scan flops,
  and every scan flop of the kit inverts, so those chains return their
  input inverted (``doc/integration.rst``, Scan hookup).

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
* No simulation of the routed netlists with back-annotated delays was run.
  Sign-off's gate-level check ran every bench run on the synthesized and
  the final netlists with cells taken from Liberty and no delays.
