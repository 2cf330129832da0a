Top global route: walker region and edge pins
=============================================

The first global route of the top after the clock tree stopped on congestion that it could not
clear. Two causes were found and removed one at a time, each from a fresh floorplan, before
detailed routing was started.

Walker interface at the east end
--------------------------------

Placement held every cell of ``u_ptw_if`` in an inclusive region over the last 100 um of the spine.
After the tree, hold repair and global-route repair, its walk buffers and fill decode had piled up
against the region's west edge, and global routing could not clear that line. The first routes
overflowed by 21,126 tracks on 12,458 gcell edges, 2,978 of them short of tracks. At the end
1,064 tracks still overflowed on 1,059 gcell edges, 918 of them short of tracks. The congestion
report marks the line::

  violation type: Horizontal congestion
        comment: capacity:20 usage:24 congestion:4
        bbox = (577.9800, 148.2000) - (578.5500, 148.7700) on Layer -

On an earlier netlist the same region also cost timing. The worst path after the tree ran from
``u_ptw_if.ack_q`` to ``g_slice[4].u_slice/fill_valid``, 500 um along the spine through nine
repeaters into the slice's root clock gate, and missed by 52.6 ps. The region was dropped
(``spine_ends`` in ``flow/iotlb_top/settings.tcl``). The placer now spreads the walk buffers along
the spine, and the walker's pin registers still sit near the east edge. The APB region at the west
end stays. The layer adjustment was lowered from 15% to 5% in the same step.

Translation pins beside the M7 straps
-------------------------------------

Without the region, 40 gcells still overflowed by one track, every one at a translation pin on the
north or south edge. The pins were placed two M7 tracks apart and were kept only 0.1 um clear of a
strap. Each pin's wire runs 100 um down M7 over its slice, so the few tracks between the two straps
of a pair, which also carry the vias down to the slices' supply straps, ran out, and the router
jogged sideways where the slices leave no horizontal capacity::

  violation type: Horizontal congestion
        srcs: net:tr3_req_data[35]
        comment: capacity:0 usage:1 congestion:1
        bbox = (349.4100, 0.0000) - (349.9800, 0.5700) on Layer -

Three tracks between pins left 4 such gcells, all four with a pin inside the gap of a strap pair
(``tr2_req_data[30]`` at x = 326.672 um between straps ending at 326.272 and starting at
326.816 um). A clearance of 0.3 um shuts that gap (``edge_pin_tracks`` and ``edge_pin_clearance``).
M7 also takes no capacity adjustment now, since it carries these wires over the slices.

======================================  ===========  ===========  ===========  ===========
Figure (SS, after the tree)             East region  Free walker  3 tracks     Clearance
======================================  ===========  ===========  ===========  ===========
Overflowing gcell edges, final          1059         40           4            1
Worst setup slack after the tree        -8.4 ps      +9.6 ps      +24.5 ps     +3.3 ps
Worst setup slack, global-route RC      not reached  not reached  not reached  +21.3 ps
Worst hold slack, global-route RC       not reached  not reached  not reached  +10.7 ps
======================================  ===========  ===========  ===========  ===========

The one overflowing edge that is left lies in the spine at (291.8, 131.1) um and is a clock net
over capacity by one track with no edge short of tracks. Detailed routing then finished in under a
minute with no violation. The next netlist (a shorter context bind path in the RTL) gave the same
overflow, +19.5 ps setup and +10.1 ps hold at global route.

These runs used a slice abstract and timing views written from the slice's clock-tree database,
with its typical-only SRAM view, so the figures are estimates. Each placement is a new draw, so the
slack moves by some 15 ps between columns for reasons other than the change.
