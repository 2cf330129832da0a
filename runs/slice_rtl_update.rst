Slice: placement after the slice RTL update
===========================================

The slice RTL changed after the first placement (62 more flops, 15,014 cells after synthesis against
14,761), and the flow rebuilt every stage from its changed inputs. The outline stayed the same,
since the macro row still sets the core width, and utilization rose from 52.5% to 52.7%. The
slack fell by three quarters, all on the path family that was already the deepest: the miss queue's
answered flags through the answer choice into the response register. Synthesis reported 15,014
cells, 3,575 of them registers, and an area of 7,683.6 um2. The timing lines and the worst path
read::

  timing: 4_place setup 40.4 ps, TNS 0.0 ps, hold 40.2 ps
  timing: 4_place.global_route setup 29.8 ps, TNS 0.0 ps, hold 39.8 ps

  Startpoint: u_missq.entry_answered[5]$_SDFFE_PP0P_
  Endpoint: u_pipe.rsp_data[26]$_DFF_P_   19 cells, arrival 1014.2 ps, slack +29.8 ps

=====================================  ====================  ====================
Figure                                 First RTL             Updated RTL
=====================================  ====================  ====================
Cells after synthesis                  14,761                15,014
Flops                                  3,513                 3,575
Utilization (floorplan check)          52.5%                 52.7%
Worst setup slack, placement RC        +114.9 ps             +40.4 ps
Worst setup slack, global-route RC     +93.7 ps              +29.8 ps
Worst hold slack (ideal clocks)        +39.7 ps              +40.2 ps
Global-route overflow                  0                     0
Equivalence with the RTL               proved                proved
=====================================  ====================  ====================

The placement still meets the clock, but 30 ps is less than a clock tree's skew and the derated
wires of a routed layout usually take, so this path is the first candidate for an RTL change if the
tree costs more. The early sign-off run on this layout, with the project's own design file, gave
SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passing. No clock tree or
routing was run.
