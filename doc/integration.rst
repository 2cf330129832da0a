==================================
Auckland-IOTLB integration notes
==================================

Auckland-IOTLB is the PASID-tagged translation cache of the GPU's
shared-virtual-memory IOMMU, and the GPU carries one per die. You place it
as one hard macro, ``iotlb_top``, which contains eight copies of the
hardened slice ``iotlb_slice`` and 64 SRAM macros. It connects to four
translation clients, the page-table walker, the invalidation source, the APB
configuration bus, the scan controller and the die's power bumps. The ports
and their rules are given in the Auckland-IOTLB interface document, and the
design in the Auckland-IOTLB specification.

Clocks and resets at the boundary
=================================

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Port
     - Edge
     - What you connect
   * - ``clk``
     - north, centre
     - Core clock: 900 MHz for the 900 MHz grade and 1 GHz for the 1 GHz
       grade (specification, Clocking and Speed grade at 1 GHz).
   * - ``rst_n``
     - north, centre
     - Core reset, active low. Assert it at any time and hold it, with the
       clock running, for at least the minimum length given in the
       specification under Resets. It is synchronized inside, so you can
       release it at any time.
   * - ``apb_pclk``
     - west
     - APB clock, asynchronous to ``clk``. You can stop it between accesses
       while neither reset is asserted.
   * - ``apb_presetn``
     - west
     - APB reset, active low. Assert it at any time and hold it for at
       least its minimum length (specification, Resets) with the clock
       running. The other APB inputs must meet their input timing at every
       ``apb_pclk`` edge, also while ``apb_presetn`` asserts, because the
       block decides at the edge that ends a setup phase whether to perform
       the access. A master whose reset clears its outputs asynchronously
       can leave a register write with mixed bits, so it must clear them at
       an ``apb_pclk`` edge.
   * - ``scan_mode``
     - west
     - Tie to 0 in functional use.

Both clocks must run while their resets are asserted, because every flop
except the reset synchronizers is reset synchronously.

Clock requirements
------------------

The block contains its own clock tree from ``clk`` to every register,
including the eight slices. Each Liberty view is written with that tree
propagated, so its setup, hold and clock-to-output arcs already include the
insertion delay from ``clk`` to the port registers at the view's corner. You
balance the chip's tree to the ``clk`` pin and must not add the block's
insertion delay again. The skew inside the block is the block's own and is
held to the target in the specification under Clocking. The skew between the
``clk`` pin and the chip's flops that talk to the block is left to the chip,
and you must cover it in the chip's own uncertainty.

The views carry these insertion delays from each clock pin to the block's
registers, as their ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs at the smallest input slew (``FIGURES.rst`` of each grade's release 1.2.1
hand-off set), in ps, shortest to longest with the spread in brackets:

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 27 27

   * - View
     - Corner
     - Clock pin
     - 900 MHz grade
     - 1 GHz grade
   * - ``iotlb_top_SS.lib``
     - SS
     - ``apb_pclk``
     - 60.5 to 83.5 (23.0)
     - 70.0 to 82.7 (12.7)
   * - ``iotlb_top_SS.lib``
     - SS
     - ``clk``
     - 379.8 to 486.7 (106.9)
     - 399.6 to 495.8 (96.2)
   * - ``iotlb_top_TT.lib``
     - TT
     - ``apb_pclk``
     - 49.2 to 69.4 (20.2)
     - 55.8 to 65.3 (9.5)
   * - ``iotlb_top_TT.lib``
     - TT
     - ``clk``
     - 289.0 to 368.6 (79.7)
     - 304.0 to 377.8 (73.8)
   * - ``iotlb_top_FF.lib``
     - FF
     - ``apb_pclk``
     - 42.4 to 61.2 (18.8)
     - 47.5 to 55.9 (8.4)
   * - ``iotlb_top_FF.lib``
     - FF
     - ``clk``
     - 238.0 to 309.4 (71.3)
     - 249.8 to 310.1 (60.3)
   * - ``iotlb_slice_SS.lib``
     - SS
     - ``clk``
     - 177.5 to 242.7 (65.2)
     - 176.0 to 240.8 (64.8)
   * - ``iotlb_slice_TT.lib``
     - TT
     - ``clk``
     - 132.4 to 173.9 (41.5)
     - 131.3 to 176.3 (45.0)
   * - ``iotlb_slice_FF.lib``
     - FF
     - ``clk``
     - 107.0 to 138.5 (31.5)
     - 106.5 to 140.8 (34.4)

The spread between the shortest and the longest is the block's own skew at
that corner, as the view sees it from the pin. It is already in every
setup, hold and clock-to-output arc, so you do not add it to your budget.

Reset sequencing
----------------

After power-up the two resets are independent, and you can assert and
release them in any order. At power-up, assert ``rst_n`` no later than
``apb_presetn``, because the register crossing's synchronizers are cleared
only by the core reset. A typical power-on sequence is:

#. Start both clocks and assert both resets.
#. Release ``apb_presetn`` and ``rst_n`` after their minimum lengths.
#. Let the walker complete the link handshake. ``STATUS`` bit 16 shows the
   link up.
#. Send translation traffic. The ports raise their ready once the core is
   out of reset, and misses wait for walker credits until the link is up.

An APB access while the core is in reset completes with an error, so poll
``ID`` until it reads without an error if your software starts before the
core reset is released. A core reset alone drops every outstanding request
without a response, so reset the translation clients and the invalidation
source together with the block's core. An APB reset alone leaves translation
traffic running.

Walker link bring-up
====================

The walker link comes up by a four-phase handshake after every core reset.
The block raises ``ptw_link_req`` once it is out of reset and sees
``ptw_link_ack`` low. Your walker must then discard every walk and fill that
it holds from earlier work, raise ``ptw_link_ack``, and send credits from the
following cycle. It must react to every change of ``ptw_link_req`` within
the bound given in the specification under Walker link across a core reset,
including its synchronizer, so that the block's minimum core reset covers the
whole handshake, and it must never lower ``ptw_link_ack`` while
``ptw_link_req`` is high.

``ptw_link_req`` falls asynchronously when ``rst_n`` is asserted, so
synchronize it in the walker before you use it. Its rise comes from a flop.
A reset of the walker alone is not supported, because it would lose walks
that the block still waits for. Reset the block's core with it.

Port timing budgets
===================

Every port except the resets and ``scan_mode`` is timed to its clock. The
external input and output delays that the block assumes are given in the
specification under Timing budgets, Top port budgets. Your logic outside the
block must meet them. They are the same in both grades, so at 1 GHz the block
keeps 111 ps less of each port path than at 900 MHz, and your side keeps the
same time.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Mode
     - 900 MHz grade
     - 1 GHz grade
   * - ``trN_*``
     - ``func``
     - 555 ps of 1,111 ps
     - 555 ps of 1,000 ps
   * - ``ptw_*``, ``inv_*``
     - ``func``
     - 445 ps of 1,111 ps
     - 445 ps of 1,000 ps
   * - ``apb_*``
     - both
     - 4 ns of 10 ns
     - 4 ns of 10 ns
   * - ``scan_*``, and every port in ``shift``
     - ``shift``
     - 4 ns of 10 ns
     - 4 ns of 10 ns

The constraints of each grade stand in ``constraints/iotlb_top.*.sdc`` and
``constraints/iotlb_top_1ghz.*.sdc``, and each grade's hand-off set carries
its own.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Ports
     - What the budget assumes
   * - ``trN_*``, ``ptw_*``, ``inv_*``
     - Counted in ``func`` from the mean ``clk`` arrival at the block's port
       registers, with a ``BUFx4_ASAP7_75t_R`` driving every input and 10 fF
       on every output.
   * - ``apb_*``
     - The same, against ``apb_pclk``.
   * - ``scan_in``, ``scan_en``
     - Timed in ``shift`` only, with every other port, at the shift budget.
       In ``func``, ``scan_en`` is held low by case analysis.
   * - ``scan_out``
     - Not timed in ``func``, because nothing samples it there.
   * - ``rst_n``, ``apb_presetn``, ``scan_mode``
     - Asynchronous, with no requirement beyond the minimum reset lengths.

The only paths between ``clk`` and ``apb_pclk`` are inside the block and are
constrained there. The hand-off set holds the constraints of both modes, and
the Liberty views are written from the ``func`` constraints without the
driving cells.

Floorplan and pin edges
=======================

The block is a rectangle with the slices in two rows of four around a
central spine. Its outline is given in the specification under Floorplan and
became fixed at RTL freeze. Take every pin coordinate from the block's LEF,
which is the only source of coordinates. The table below tells you where to
look.

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 14 24

   * - Edge
     - Ports
     - Pins
     - Pins by layer
     - Placement
   * - North
     - ``clk``, ``rst_n``, ``tr0_*``, ``tr1_*``
     - 274 (150 in, 124 out)
     - M7 274
     - Near the centre line
   * - South
     - ``tr2_*``, ``tr3_*``
     - 272 (148 in, 124 out)
     - M7 272
     - Near the centre line
   * - East
     - ``ptw_*``, ``inv_*``
     - 187 (117 in, 70 out)
     - M4 112, M6 75
     - Along the spine
   * - West
     - ``apb_*``, ``scan_*``
     - 317 (167 in, 150 out)
     - M4 200, M6 117
     - Along the spine

The counts come from the top's LEF by ``scripts/handoff_figures.py``, which ``make handoff``
runs into ``FIGURES.rst`` of the hand-off set, with the same map for the slice and the supply
pins' layers.

Place the translation clients north and south of the block near its middle,
and the walker and invalidation source to its east.

Routing over the block
----------------------

The block routes signals on M1 to M7 and its power grid on M8 and M9
(specification, Power). Its LEF obstructs M1 to M9 over the whole outline,
so you must not route chip signals over the block on any layer. Connect to
the block only through its edge pins and its supply pins.

Power grid hand-off
===================

The block has two rails, ``VDD`` and ``VSS``. Its grid runs M7 straps over
the whole die that land on the slices' M6 straps, and M8 and M9 straps above
them, as given in the specification under Power. The LEF carries the supply
pins with their shapes, and the M9 straps are where the bumps land.

The grid is sized for ``VDD`` and ``VSS`` bumps each on the grid and offset
given in the specification under Power, placed over the block and connected
to its M9 straps. The block's static IR drop is signed off with each bump as
the source, with the limit shared between the slice and the top as the
specification gives. The drop in the chip's package and bumps comes on top
of the block's. If your bump map differs from this, the IR drop must be run
again.

Sign-off's drop analysis feeds each rail from 65 ``VDD`` and 70 ``VSS``
bumps over the block (``signoff/iotlb_top.bumps.toml``, which both grades'
configurations read), each given as three points on the strap under its
pad. In the release 1.2.1 run the block drew 197.2 mW in the 900 MHz grade
and 218.5 mW in the 1 GHz grade over the bench's full-load window at 0.7 V,
which is 282 mA and 312 mA on each rail. ``make check-bump-current`` sums,
for each bump, the current that leaves its points in sign-off's current map
of the grid, and checks that the bumps together carry the rail's current:

.. list-table::
   :header-rows: 1
   :widths: 12 10 8 18 16 16 20

   * - Grade
     - Rail
     - Bumps
     - Largest bump (mA)
     - Median bump (mA)
     - Smallest bump (mA)
     - Largest grid segment (mA)
   * - 900 MHz
     - ``VDD``
     - 65
     - 12.76, at (439, 44) um
     - 3.25
     - 0.64
     - 4.07
   * - 900 MHz
     - ``VSS``
     - 70
     - 12.46, at (264, 219) um
     - 2.30
     - 0.64
     - 4.50
   * - 1 GHz
     - ``VDD``
     - 65
     - 14.10, at (439, 44) um
     - 3.78
     - 0.70
     - 4.50
   * - 1 GHz
     - ``VSS``
     - 70
     - 13.78, at (264, 219) um
     - 2.55
     - 0.71
     - 4.97

Sign-off's power report gives 184.5 mW (900 MHz) and 204.1 mW (1 GHz) of the
totals to the SRAM macros. These figures are estimates, because the power of
the SRAMs rests on their typical-only view.

Scan hookup
===========

All 116 scan chains enter and leave on the west edge. Chain k uses
``scan_in[k]`` and ``scan_out[k]``. Chains 0 to 19 belong to the top, and
chain 20 + 12 s + k is chain k of slice s. No chain is longer than the limit
in the specification under Scan, and each holds flops of one clock domain.

.. list-table::
   :header-rows: 1
   :widths: 26 16 18 40

   * - Chains
     - Clock
     - Flops
     - What ``scan_out`` returns
   * - 0 to 18
     - ``clk``
     - 381 each
     - ``scan_in`` inverted
   * - 19
     - ``apb_pclk``
     - 57
     - ``scan_in`` inverted
   * - 20 + 12 s to 30 + 12 s, for slice s from 0 to 7
     - ``clk``
     - 305 each (slice chains 0 to 10)
     - ``scan_in`` inverted
   * - 31 + 12 s
     - ``clk``
     - 302 (slice chain 11)
     - ``scan_in``, as shifted in

Every scan flop of the kit has only an inverting output, so a chain with
an odd count of flops returns its input inverted. The lengths and the
inversion are what the project's scan shift check measured on the routed
netlists of the release 1.2.1 run, by shifting a pattern through each
chain, and they are the same in both grades (``runs/release_1.2.1.rst``).

Shift runs both clocks at the shift frequency of the specification under
Clocking. Hold ``scan_mode`` at 1 throughout a test. The reset synchronizers
then pass ``rst_n`` and ``apb_presetn`` straight through, so the resets are
under the tester's control. The APB bridge's own reset comes from a scan
flop on chain 19. ``scan_en`` selects shift in every scan flop and
opens every clock gate.

Estimates
=========

The SRAM macro has a typical-only view. These figures rest on it and are
estimates:

* every arc of the Liberty views, at every corner, whose path reads an SRAM,
  and every timing figure of such a path,
* the block's power and its static IR drop,
* the current that each bump and grid segment carries.

Hand-off views
==============

``make handoff`` builds every view of both levels of each grade from the
routed layouts and copies them into ``build/handoff`` for the 900 MHz grade
and ``build/1ghz/handoff`` for the 1 GHz grade, each with a ``MANIFEST``
that names the grade and gives each file's size and SHA-256 sum, the commit
that the set was built from and any uncommitted change in the tree.
``make handoff-900mhz`` or ``make handoff-1ghz`` builds one grade's set. The
two sets have the same files, pins and outlines, and differ in their
layouts, timing views and constraints. A clean build of both levels takes about 20
minutes on two threads (``make handoff THREADS=2``, ``runs/handoff_read.rst``). Each Liberty view is
written in a timer session of its own, with only its corner's libraries
loaded.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``iotlb_top.gds``, ``iotlb_slice.gds``
     - The top with the slice GDS merged in, and the slice alone. The SRAM
       macros stay empty cells, because the PDK gives them an abstract and
       no layout.
   * - ``iotlb_top.lef``, ``iotlb_slice.lef``
     - The abstracts, with the signal pins on their edges and the supply
       pins
   * - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - One timing model of each level per corner
   * - ``NAME.v``
     - The routed netlist for timing, without tap and fill cells. The top's
       instantiates the slice as a cell eight times.
   * - ``NAME.lvs.v``
     - The routed netlist with tap and fill cells and the supply
       connections, for LVS and power
   * - ``NAME.spef``
     - Parasitics of the routed level, from OpenROAD's extractor with the
       PDK's rules, which is the extraction that sign-off reads. The PDK has
       one extraction rule set, so one file serves every corner.
   * - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - The constraints of the ``func`` and ``shift`` modes of each level.
       Each port budget counts from one named register, the one at the mean
       clock arrival at SS on the extracted wires.
   * - ``FIGURES.rst``
     - The pin map of each level by edge and layer, its supply pins, and
       the clock insertion delays that its Liberty views carry, written by
       ``scripts/handoff_figures.py`` from the set itself

``make handoff-read`` reads each grade's set as chip integration does. It checks
each LEF against its Liberty views, then times the top's and the slice's
netlists flat with both SPEF files, the slice's once for each copy, in each
mode at SS, TT and FF (``runs/handoff_read.rst``).

Sign-off status
===============

Release 1.2.1 is described in ``doc/release-1.2.1.rst``. In its
clean-checkout run of commit 7af2f66 (``runs/release_1.2.1.rst``) the slice
and the top of both grades passed their whole sign-off runs, and every
project check of both grades passed in the same run. The drop and
power figures rest on the SRAM's typical-only power view, so they are
estimates.

Open items
==========

* Top mutants 2 and 18 survive sign-off's draw in both grades. The slice
  watch catches both in the project's simulator runs, but sign-off's bench
  may not look inside the design (``runs/bench_mutants.rst``).
* In the 1 GHz grade the top's part of the ``req_valid`` path, the level
  inputs and the slice outputs other than the responses is over the slice's
  budget by 18.4, 19.3 and 56.5 ps. Flat timing of the whole block passes,
  so the sum fits (``runs/release_1.2.1.rst``). The hand-off's views are
  those of the routed layouts and do not depend on the budgets.
* Flat hold at FF is +9.1 ps (900 MHz) and +1.2 ps (1 GHz), on input port
  paths at their 0 ps minimum delay. Keep the chip's own hold margin at the
  walker and translation ports.
