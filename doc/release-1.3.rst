==================================
Auckland-IOTLB release 1.3 notes
==================================

Release 1.3 changes one function of the block in both speed grades: the
fault log (``FAULT_LOG``) keeps the first fault response since it was
cleared, and its new bit 30 (More) says that further faults followed.
Release 1.2 kept the latest fault, so a driver that polled the log lost the
fault that started an error. Everything else is as in release 1.2: the
slices, the counters and the other registers, every port, hit latency and
lookup rate, outlines, floorplan and pins.

The change is an ECO on the routed top of each grade. The frozen design
keeps its RTL, bench and scripts, so ``make`` rebuilds release 1.2's
databases unchanged, and the ECO is a scripted stage on each grade's routed
top (the specification, Fault log change in release 1.3).

Status
======

Release 1.3 is not released yet. Its release run, ``make signoff
SIGNOFF_FLAGS=--record`` with ``make handoff`` and ``make handoff-read``
from a clean checkout with an empty build folder, has not been made. The
figures in the README that carry release 1.3 come from the working build's
runs named there, and ``runs/eco_fault_log.rst`` records the ECO.

Changes since release 1.2
=========================

* ``FAULT_LOG`` keeps the first fault, and bit 30 (More) is set by every
  later fault and by a second fault at the edge that fills the log. A log
  clear clears More too. ``doc/interface.rst`` gives the rules edge by
  edge, and release 1.2's behaviour.
* Scan chain 0 of the top holds the new register after ``u_regs.log_valid``
  and is 382 flops long, so it now returns its input as shifted in
  (``doc/integration.rst``, Scan hookup).
* ``eco/`` holds the RTL and bench patches. ``make eco-source`` applies
  them to a copy in ``build/eco/src``.
* The ECO stage (``flow/iotlb_top/fault_log.tcl``, with the cone search in
  ``flow/eco_patch.py``) writes ``build/iotlb_top_eco/8_fault_log.odb`` in
  the 900 MHz grade and ``build/1ghz/iotlb_top_eco/8_fault_log.odb`` in the
  1 GHz grade. The patch adds 62 cells and removes 52 (900 MHz) or 49
  (1 GHz), and moves none.
* The ECO'd tops are signed off with ``signoff/iotlb_top_eco.toml`` and
  ``signoff/iotlb_top_1ghz_eco.toml``, which include each grade's locked
  top limits and a ``[frozen]`` table against release 1.2's top.
* ``make signoff``, the project's own checks and ``make handoff`` take the
  ECO'd top. ``CHECKED_TOP=base`` points them back at release 1.2's top.
* CI runs the ECO configuration's sources and bench.

Known limits
============

Flat hold of the ECO'd 1 GHz top at FF reads -0.2 ps in the working build,
on the same input path (``tr1_req_data[0]``) that read +0.7 ps in release
1.2. The path's own delays and clock are unchanged; its budget counts from
the register nearest the mean clock arrival, and with the patch that
register's clock arrives 0.9 ps earlier. The miss stands in
``signoff/pending``, so the 1 GHz grade of release 1.3 is not signed off
until the translation inputs get more hold margin. The 900 MHz grade reads
+4.8 ps there.


The limits of release 1.2 stand, since no base input changed: the thin hold
margins of the 1 GHz grade, the second round of 1 GHz slice budgets not in
the constraints, the unexplained netlist difference of a working build,
top mutants 2 and 18 surviving, and cell counts off the plan. In the ECO
configuration's mutant draw, mutant 27 (``rtl/iotlb_missq.sv``, a slice
module) and control mutant 105 survive as well, with 27 of 30 caught
against a bar of 26. No mutant of the draw lies in the changed fault log.
