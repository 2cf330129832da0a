Fault log ECO on the routed tops
================================

Release 1.3 changes ``FAULT_LOG`` so that it keeps the first fault since it
was cleared and sets More (bit 30) for later ones (``doc/interface.rst``).
The change is made as an ECO on each grade's routed top, the change stage's
``7_eco.odb`` of release 1.2, with the slices unchanged. Release 1.2 has no
spare cells, so the ECO changes base layers: the new cells take free sites
in the rows, where the fill gives way, and the router adds their wires on
M2 to M7 and their pin vias on M1.

``runs/top_eco_routed.png`` is the ECO'd 900 MHz top, made by its own
rule (``make runs/top_eco_routed.png``). At that scale it cannot be told
from release 1.2's, since the patch holds 62 cells near the register file.

The patch
---------

``eco/fault_log_rtl.patch`` changes ``rtl/iotlb_regs.sv`` only: the log's
Port and Tag load only while Valid is 0, the new register ``log_more`` is
set by a fault that finds the log full or by a second fault at the filling
edge, and the read data carries it in bit 30. ``eco/fault_log_bench.patch``
changes the bench's own log model to the new rules and adds
``test=fault_log``. ``make eco-source`` applies both to a copy in
``build/eco/src``, and the patched top is synthesized there with the base's
script and constraints.

``flow/eco_patch.py`` compared the two syntheses of each grade register by
register and found the same registers in both: 15 changed (``log_port[1:0]``,
``log_tag[11:0]`` and bit 30 of ``u_apb.u_cdc.response_rdata``) and one new
(``log_more``). Their fan-in cones were copied from the new netlist down to
registers and to nets that the routed top already holds.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (``reports/8_fault_log.*``, ``logs/patch.log``)
     - 900 MHz
     - 1 GHz
   * - Cells copied from the new synthesis
     - 61 gates and 1 register, all RVT
     - 61 gates (5 LVT) and 1 register
   * - Boundary signals of the cones
     - 95 register outputs, 23 nets of the routed top, 3 of the new register
     - 98 register outputs, 26 nets of the routed top, 3 of the new register
   * - Cells added, removed
     - 62, 52
     - 62, 49
   * - Fill cells that gave way
     - 274
     - 267
   * - Nets routed again
     - 161
     - 163
   * - New register
     - SDFHx2 after ``u_regs.log_valid`` in its chain, on its clock leaf
     - SDFHx1 after ``u_regs.log_valid`` in its chain, on its clock leaf

The 52 and 49 cells removed are the old next-state logic of the changed
registers, which drives nothing once the copied cones drive their D pins.
They stand in ``reports/8_fault_log.removed.txt`` and under ``except`` in
each grade's ``[frozen]`` table, with the new register as a new sink of the
clock tree.

Tests
-----

``test=fault_log`` of the patched bench drives faults at chosen ports and
edges by holding each port's ready, and checks ``FAULT_LOG`` after each
step: a later fault keeps Port and Tag and sets More, two or more faults at
the filling edge, a clear with faults two edges before, at the edge before,
at the same edge and at the edge after, counter clears and the count enable,
a core reset alone and an APB reset alone with the log full, and a read in
the first cycle after each reset. Sign-off takes at most 12 bench runs, so
the test runs after ``test=apb`` in that run (``+then=fault_log``).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run (simulator, every entry of the ECO design file)
     - Result
   * - Patched bench, patched RTL, both grades
     - 12 of 12 pass
   * - Locked bench, patched RTL
     - 11 pass; ``test=apb`` fails, and only on the log:
       ``FAULT_LOG e00007d3 does not name the latest fault response (port 3 tag bc6)``
   * - Patched bench, release 1.2's RTL
     - 11 pass; the apb and fault log run fails with 16 errors, such as
       ``FAULT_LOG b0000bb8 (valid 1 more 0 port 3 tag bb8), expected d00003e8
       (valid 1 more 1 port 1 tag 3e8) a later fault at port 3 keeps port 1``
   * - Sign-off coverage of the ECO configurations
     - lines 99.9% (1,217 of 1,218), branches 99.5% (428 of 430)
   * - Sign-off mutants of the ECO configurations
     - 27 of 30 (control 19 of 20); survivors 2, 18 and 27, control 105, none
       in the fault log

The draw holds no mutant of the changed log, so 15 mutants of it were
written by hand (a log that overwrites, More never or always set, a clear
that keeps More, Port or Tag, the lowest port logged, the count enable
gating the log, a core reset that keeps it, an APB reset that clears it, and
others). The patched bench caught all 15 (the build folder's
``eco/runs/hand_mutants``). On release 1.2's RTL the clear and reset steps
pass, as they should, since those rules did not change.

What failed on the way
----------------------

The first patch took any net of the routed top whose value matched on the
256 random patterns. Sign-off's equivalence check of that layout against
the new synthesis failed the 15 changed registers (``fail registers: 15 of
7300 registers' next states differ from the synthesised netlist``). The
patterns cannot tell apart two nets that differ only under a rare input,
and some of the nets taken were of that kind. The script now takes a net of the
routed top only where it reads the same registers as the cone's net and is
proved equal to it on every assignment of them (at most 20 inputs): in the
900 MHz grade 23 of 603 proposed nets passed, and the cones grew from 58 to
61 gates. Both grades' patched tops then passed the equivalence check.

The first placement put every new cell in one window next to the log's
registers. The nets from the delivered-tag registers then ran there, and 18
pins broke the 320 ps slew limit (worst 357 ps, at an input of a copied
gate). Each new cell is now aimed at the middle of the placed cells it
connects to, and no limit is broken. The stage would have repaired such
limits with buffers placed the same way, but that branch did not run.

Timing before and after
-----------------------

The stage times the release on sign-off's extraction of the released top
and the patched layout on the flow's own extraction, so the columns differ
by the extractor as well as by the patch. The patch rows are the worst
paths into the 16 patched registers.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure (ps)
     - 900 MHz before
     - 900 MHz after
     - 1 GHz before
     - 1 GHz after
   * - Setup at SS, whole top
     - +46.6
     - +46.5
     - +27.7
     - +27.4
   * - Hold at FF, whole top
     - +10.0
     - +9.8
     - +8.1
     - +8.1
   * - Setup at SS into the patched registers
     - +205.6
     - +106.0
     - +249.6
     - +194.5
   * - Hold at FF into the patched registers
     - +33.3
     - +50.2
     - +41.4
     - +49.0
   * - Shift mode, setup at SS and hold at FF
     - +218.4, +10.0
     - +119.2, +9.8
     - +251.4, +8.1
     - +194.5, +8.1
   * - Slew, load and fanout violations
     - 0
     - 0
     - 0
     - 0

Sign-off
--------

Both ECO configurations ran in the working build, whose base databases are
release 1.2's, byte for byte (the stage prints the start's MD5:
``b08be2e3...`` for the 900 MHz top and ``7047b2e6...`` for the 1 GHz top,
those of the release 1.2 run of commit 188efae). The 900 MHz run read the
committed bench patch throughout. The 1 GHz run started before the bench
patch was complete, so its design, bench and coverage checks failed there on
the old bench, and those checks, the gate simulation and the mutants were
run again on the committed patch with ``--only`` and passed.

::

  SIGNOFF FAIL iotlb_top_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults
  SIGNOFF FAIL iotlb_top_1ghz_eco (not signed off): 27 passed; failed: design, bench, coverage, record; not applicable: antenna, rebuilt, faults
  SIGNOFF PARTIAL iotlb_top_1ghz_eco (not signed off): 6 passed   (--only lock,design,bench,coverage,mutants,gatesim)
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for iotlb_top_eco: run once with --record, and commit it

The record check fails because ``runs/signoff.csv`` has no rows for the new
configurations yet, and only a run with ``--record`` writes them: the
release run does. The lines of the two checks that hold the ECO to its
start and to its function, alike in both grades but for the counts:

::

  PASS  frozen       10 of 10 items passed
          note: placement: frozen.except allows 52 changes      (49 at 1 GHz)
          note: clock_tree: frozen.except allows 1 changes
  ports, pins, pin_order, outline, placement, clock_tree, layer/M8, layer/V8, layer/M9: 0 changes
  PASS  equiv        6 of 6 items passed
          registers 7300 of 7300 registers' next states proved equal to the synthesised netlist
          outputs 352 of 352 outputs proved equal to the synthesised netlist
          macros 1648 of 1648 macro inputs proved equal to the synthesised netlist

``frozen`` gives ``cells_added`` 62, ``cells_removed`` 52 and 49,
``cells_moved`` 0 and ``nets_rerouted`` 245 and 215, and ``goals`` holds
``cells_added`` to at most 78 (the patch's 62 cells and a quarter more for
buffers that the stage may add) and ``cells_moved`` to 0. A first try of the
table with M1 and V1 among the unchanged layers failed with 223 new VIA12
each, the new cells' pin vias, so only M8, V8 and M9 are held.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure of the top
     - 900 MHz, release 1.2 / ECO
     - 1 GHz, release 1.2 / ECO
   * - Setup at SS
     - +47.2 / +47.2 ps
     - +27.5 / +27.4 ps
   * - Hold at FF
     - +10.1 / +9.9 ps
     - +8.1 / +8.1 ps
   * - Power at full load (estimate)
     - 196.9 / 197.0 mW
     - 217.6 / 217.7 mW
   * - Static drop of the top (estimate)
     - 1.32 / 1.32%
     - 1.46 / 1.46%
   * - Cells synthesized / placed
     - 28,095 / 38,984; 28,054 / 38,994
     - 28,913 / 39,815; 28,729 / 39,828
   * - Coverage, lines and branches
     - 99.9 / 99.9%, 99.5 / 99.5%
     - 99.9 / 99.9%, 99.5 / 99.5%
   * - Mutants caught (control)
     - 26 / 27 of 30 (19 / 19 of 20)
     - 26 / 27 of 30 (19 / 19 of 20)

The project's own checks ran on the ECO'd tops of the working build, with
the results that the README lists. Scan chain 0 now holds 382 flops and
passes the shift check in both grades. Flat hold of the 1 GHz grade at FF
fails there by 0.2 ps: on ``tr1_req_data[0]`` into
``g_port[1].u_port_in.stage_data[0]``, where release 1.2 read +0.7 ps, the
input's budget now counts from a register whose clock arrives 0.9 ps
earlier (258.3 ps against 259.2 ps). The port budgets count from the
register nearest the mean clock arrival, and the patched layout changed
that choice; the path's own delays and clock are unchanged. It stands in
``signoff/pending``. The way out is more hold margin on the translation
inputs than the 0.7 ps that release 1.2 left, which the ECO stage can add
with delay cells on those paths; it was not tried.

Not checked
-----------

* The random patterns that pick the changed registers could miss one that
  changed only under a rare input. Sign-off's equivalence check of the
  whole final netlist against the new synthesis covers that, and it passed.
* The ECO reuses nets of the routed top by name, on the ground that
  synthesis names survive the layout flow. Equivalence covers this too.
* The 1 GHz hold margin of release 1.2 (+8.1 ps at FF) is unchanged; the
  patch did not try to raise it.
