Top placement: translation pins under the M7 straps
===================================================

With the channels cleared, global routing still left 58 overflowing gcells on M6, all at the north
and south die edges between x = 346 and 361 um, and each held one translation port net::

  violation type: Horizontal congestion
        srcs: net:tr1_req_data[21]
        comment: capacity:0 usage:1 congestion:1
        bbox = (343.7100, 262.7700) - (344.2800, 263.5200) on Layer -

The translation pins were placed on M7 tracks before the power grid existed, so some of them lay on
the M7 straps. The router could not join those pins in place and took short horizontal jogs over the
slices, where M6 has no capacity. The fix builds the grid before the pins and skips every M7 track
within 0.1 um of a strap (``flow/iotlb_top/pins.tcl``); the pins are still found by query and placed
two tracks apart, away from the centre line.

=====================================  ==========  ==========
Figure (SS, ideal clocks)              Before      After
=====================================  ==========  ==========
M6 overflow (gcells)                   58          7
Worst setup slack, global-route RC     +51.4 ps    +30.1 ps
Total negative slack, global-route RC  0           0
Worst hold slack                       +5.7 ps     +5.0 ps
=====================================  ==========  ==========

The slack moved because global placement drew a new placement, not because of the pins. The seven
gcells that still overflow are single jogs at pins next to a strap. They are left for the detailed
router, which has not been run yet, so whether they route clean is not known. Figures rest on the
slice's placed abstract and its typical-only SRAM view and are estimates.
