Slice floorplan: the macro row is wider than the outline
========================================================

The first floorplan of the full slice RTL stopped in the macro-row script. The synthesized netlist
holds 2,031 um2 of standard cells (2,401 um2 once every flop is counted at its scan twin's size)
beside 5,618 um2 of macros. At 53% utilization and 1.6:1 that gives a core 156.4 um wide, and the
row of four tag and data pairs with their 6 um channels needs 157.76 um::

  floorplan: cells 2401.4 um2, macros 5617.9 um2, taps about 2990
  floorplan: core 157.356 x 97.200 um (1.62:1)
  macros: 4 ways of fakeram_256x64
  Error: floorplan.tcl, 61 macros: 4 pairs of 39.44 um do not fit the core

The floorplan script now widens the core to the macro row where the utilization alone gives less,
keeps the height at the aspect ratio and rounds it up to eight rows. The utilization falls by half a
point, which is inside the 53% +-1 that the floorplan check allows. Neighbouring pairs then stand back
to back, on the edges where the macros have no pins.

============================  =====================  =====================
Figure                        Before                 After
============================  =====================  =====================
Core                          157.356 x 97.200 um    157.788 x 99.360 um
Die                           161.676 x 101.520 um   162.108 x 103.680 um
Aspect ratio                  1.62                   1.59
Utilization after placement   not reached            52.5%
============================  =====================  =====================

The outline follows the netlist, so a larger final RTL moves it again. The SRAM's LEF and Liberty
are the kit's typical-only views.
