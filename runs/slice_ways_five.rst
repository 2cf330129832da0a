Slice with five ways: two macro rows
====================================

The first synthesis of the slice gave 14,761 cells at the package's four ways, against the 22,000
planned. To see what the nearest legal choice does to the floorplan, the same flow ran on a copy of
the RTL with ``WAYS`` set to 5 (the repository keeps 4). The ten macros do not fit one row at 53%,
so the macro script now puts more than four pairs in two rows at the back: three pairs flush with
the north core edge and two pairs below them at the side edges, all still MY and R0 with their pins
facing the channels::

  floorplan: cells 2716.3 um2, macros 7022.4 um2, taps about 3549
  floorplan: core 171.936 x 108.000 um (1.59:1)
  macros: way 3 MY   u_pipe.way_macros\[3\].u_tag.u_macro at 2.160 26.160
  timing: 4_place setup 109.6 ps, TNS 0.0 ps, hold 38.1 ps
  timing: 4_place.global_route setup 94.7 ps, TNS 0.0 ps, hold 38.3 ps

=====================================  ====================  ====================
Figure                                 Four ways             Five ways
=====================================  ====================  ====================
Cells after synthesis                  14,761                16,730
Flops                                  3,513                 4,031
Core                                   157.788 x 99.360 um   171.936 x 108.000 um
Utilization (floorplan check)          52.5%                 53.8%
Worst setup slack, placement RC        +114.9 ps             +109.6 ps
Worst setup slack, global-route RC     +93.7 ps              +94.7 ps
=====================================  ====================  ====================

Five ways leave only a 24 um band between the lower macros and the port edge at the sides, and the
logic gathers in the middle between them. This floorplan has not been reviewed, and the choice of
``WAYS`` is open. No clock tree or routing was run on either.
