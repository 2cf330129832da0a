Top spine height
================

The spine was first sized at 56 um from the plan's estimate of the wires that cross its centre. The
placement stage counts, after global routing, the nets whose route guides cross the die's centre line
inside the spine on each horizontal layer (``flow/iotlb_top/spine.tcl``), against the tracks that the
spine offers there. Four heights were placed from the same netlist and slice views, each from its own
floorplan (``SPINE_UM``):

=========  =========  =========  =========  ==================  =========  ==========
Spine      Die        M4 at      M6 at      WNS, global-route   TNS        Spine
height     height     centre     centre     RC                             overflow
=========  =========  =========  =========  ==================  =========  ==========
44.1 um    251.5 um   82%        65%        -35.3 ps            -270 ps    0
50.2 um    257.6 um   77%        63%        -16.8 ps            -167 ps    0
56.2 um    263.5 um   79%        63%        -11.9 ps            -30 ps     0
62.1 um    269.5 um   75%        60%        +4.2 ps             0          0
=========  =========  =========  =========  ==================  =========  ==========

No height left an overflow in the spine; the few overflowing gcells in each run lie at the
translation pins on the die edges (see ``top_place_pin_straps.rst``). The share of M4 at the centre
hardly moves with the height, because the placer keeps the crossbars equally dense, while slack grows
with the room around them. The spine stays at 56.16 um, the plan's size rounded to whole rows: M4 at
the centre stays under 80%, the worst slack is well inside the 55 ps allowed before the clock tree,
and 62 um would add 2.3% to the die for 16 ps.

All figures rest on the slice's placed abstract and typical-only SRAM views and are estimates. Clocks
were ideal and no detailed route was run.
