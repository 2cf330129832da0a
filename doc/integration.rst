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
     - Core clock, 900 MHz. The block's own tree adds up to 595 ps of
       insertion delay, which the Liberty view includes.
   * - ``rst_n``
     - north, centre
     - Core reset, active low. Assert it at any time and hold it for at
       least 32 ``clk`` cycles with the clock running. It is synchronized
       inside, so you can release it at any time.
   * - ``apb_pclk``
     - west
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - west
     - APB reset, active low. Hold it for at least 4 ``apb_pclk`` cycles
       with the clock running.
   * - ``scan_mode``
     - west
     - Tie to 0 in functional use.

Both clocks must run while their resets are asserted, because every flop
except the reset synchronizers is reset synchronously.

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
16 ``clk`` cycles, including its synchronizer, so that the block's minimum
core reset covers the whole handshake, and it must never lower
``ptw_link_ack`` while ``ptw_link_req`` is high.

``ptw_link_req`` falls asynchronously when ``rst_n`` is asserted, so
synchronize it in the walker before you use it. Its rise comes from a flop.
A reset of the walker alone is not supported, because it would lose walks
that the block still waits for. Reset the block's core with it.

Port timing budgets
===================

Every port except the resets is timed to its clock. The external input and
output delays that the block assumes are listed in the specification under
Timing budgets. They are counted from the mean clock arrival at the block's
port registers, with a ``BUFx4_ASAP7_75t_R`` driving every input and 10 fF
on every output. Your logic outside the block must meet them.

The only paths between ``clk`` and ``apb_pclk`` are inside the block and are
constrained there. ``rst_n``, ``apb_presetn`` and ``scan_mode`` are
asynchronous and carry no timing requirement beyond the minimum reset
lengths.

Floorplan and pin edges
=======================

The block is a rectangle of 693.648 x 263.520 um, with the slices in two
rows of four around a central spine. The outline becomes
fixed at RTL freeze and is given by the LEF.

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 24

   * - Edge
     - Ports
     - Pins
     - Placement
   * - North
     - ``clk``, ``rst_n``, ``tr0_*``, ``tr1_*``
     - 274
     - Near the centre line
   * - South
     - ``tr2_*``, ``tr3_*``
     - 272
     - Near the centre line
   * - East
     - ``ptw_*``, ``inv_*``
     - 187
     - Along the spine
   * - West
     - ``apb_*``, ``scan_*``
     - 317
     - Along the spine

Place the translation clients north and south of the block near its middle,
and the walker and invalidation source to its east. The block uses M1 to M7
for signals, so do not route chip signals over it.

Power grid hand-off
===================

M8 and M9 carry power only. The block's grid has M7 straps over the whole die
that land on the slices' M6 straps, and M8 and M9 straps above them, 2 um
wide with a strap of each rail every 10 um. The grid is sized for VDD and VSS bumps each on a 50 um grid, offset from one
another by 25 um, placed over the block and connected to its top straps. The
block's static IR drop is signed off with each bump as the source, 1.0% in a
slice plus 2.0% in the top, so the drop in the chip's package and bumps
comes on top of the block's 3%. If your bump map differs from this, the IR
drop must be run again.

Scan hookup
===========

All 116 scan chains enter and leave on the west edge. Chain k uses
``scan_in[k]`` and ``scan_out[k]``. Chains 0 to 19 belong to the top, and
chain 20 + 12 s + k is chain k of slice s. Every chain holds at most 400
flops of one clock domain, so a pattern shifts in at most 400 cycles. Shift
runs both clocks at 100 MHz. The scan definition from layout lists each
chain's clock and length.

Hold ``scan_mode`` at 1 throughout a test. The reset synchronizers then pass
``rst_n`` and ``apb_presetn`` straight through, so the resets are under the
tester's control. ``scan_en`` selects shift in every scan flop and opens
every clock gate.

Hand-off views
==============

The Makefile builds these views from the routed layouts of a clean
checkout with the installed tools (``make slice-views`` and ``make
top-views``). Each Liberty view is written in a timer session of its own,
with only its corner's libraries loaded.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - The top with the slice GDS merged in. The SRAM macros stay empty
       cells, because the PDK gives them an abstract and no layout
   * - LEF
     - The abstract, with pins on their edges and the M8 and M9 power
       straps
   * - Liberty
     - One timing model per corner, written from constraints without a
       driving cell on the clock port
   * - Netlist
     - The routed Verilog netlists of the top and of the slice. The top's
       instantiates the slice as a cell eight times
   * - SPEF
     - Parasitics of the routed top. The PDK has one extraction rule set,
       so one file serves every corner
   * - SDC
     - The constraints of the ``func`` and ``shift`` modes

Sign-off status
===============

Both levels pass their whole sign-off runs, and every project check passes,
in a clean-checkout run of the layout that these views come from
(``runs/release_signoff.rst``). The block's static drop is 1.88% on VDD and
1.70% on VSS (the slice's and the top's drops added) against 3% per rail.
These drop and power figures rest on the SRAM's typical-only power view, so
they are estimates.
