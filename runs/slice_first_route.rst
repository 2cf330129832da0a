Slice: first routing
====================

The routing stage (``flow/iotlb_slice/route.tcl``) routes the slice on M2 to M6 with a layer
adjustment of 0.25, repairs slew, setup and hold on global-route parasitics at the slow and the fast
corner, checks antennas, routes in detail, fills the rows and saves ``6_route.odb`` and its DEF. The
GDS is then streamed by KLayout with the platform's layer map (``flow/stream_gds.py``). The SRAM has
no layout, so its cell stays empty and the checks take it as a black box.

Spacing between back-to-back macros
-----------------------------------

The first detailed route ended with 3 violations left after 6 rounds, one at each place where two
pairs of macros stand back to back. The router's violation report gives them as::

  violation type: Metal Spacing
    srcs: inst:u_pipe.way_macros\[0\].u_data.u_macro inst:u_pipe.way_macros\[1\].u_tag.u_macro
    bbox = (41.6140, 59.5200) - (41.6340, 101.5200) on Layer M4

The macros' M4 obstructions cover the whole macro, and the row of four pairs filled the core so
tightly that the gaps were 0.020 um, under M4's spacing of 0.024 um. The macro script now keeps
neighbouring pairs at least one site (0.054 um) apart, and narrows each channel by whole sites to
make that room, so the outline stays 162.108 x 103.680 um. The channels are now 5.906 to 5.960 um
and the gaps 0.074 to 0.128 um.

The first fill also stopped with no filler cells found for LVTN, because the rows hold LVT cells
too. The fill list now has both flavours of FILLER and FILLERxp5. Decap cells are left out, since
cells added after routing can break spacing to the wires.

Result
------

Global routing on the repaired placement left one track of overflow on one gcell edge, with no edge
short of tracks. Its tightest area, from (75.2, 21.7) to (77.5, 23.9) um, used 88% of what
detailed routing can fill. The detailed route completed with no violations, 152,450 um of wire and
198,477 vias.

===================================  ===========================  ===========================
Figure                               Global route                 Detailed route, extracted
===================================  ===========================  ===========================
Worst setup slack, SS                +112.3 ps (+112.1 repaired)  +127.9 ps
Total negative slack, SS             0                            0
Worst hold slack, SS                 not split                    +20.3 ps
Worst hold slack, FF                 +2.1 ps (+10.1 repaired)     +10.0 ps
Overflow                             1 track, 1 gcell edge        n/a
Router violations                    n/a                          0
Hold buffers added                   516 (338 in the tree stage)  n/a
Design area (cells, taps, macros)    8,481 um2                    8,494 um2
===================================  ===========================  ===========================

The hold repair also covers the scan chains' shift paths, because both repair stages set scan_en
free and the functional constraints would otherwise hold it at 0. The whole stage takes about
25 seconds on 8 threads.

Utilization grew from 52.7% after placement to 54.2% after routing (``make check-utilization`` on
``6_route.def``: 54.18%), which is outside the 53% +-1 that the project's check holds. The clock
tree (414 BUFx12f, most of them one under each set's clock gate) and 854 hold buffers make up most of
the growth. Trying smaller leaf buffers in the tree and recovering area on paths with spare slack
took 4 and 13 um2 off at the tree stage, against 29 um2 needed, and the second cost 94 ps of setup
slack there. Neither was kept.

The SRAM figures rest on the macro's typical-only view and are estimates.

``runs/slice_routed.png`` is the routed slice as ``make slice-route`` draws it
(``build/iotlb_slice/routed.png``), with the supply nets left out.
