Slice: first placement of the full RTL
======================================

The first full-size slice RTL (``WAYS`` = 4, eight fakeram_256x64) was synthesized at the slow
corner with RVT and LVT cells and taken through floorplan, scan swap, timing-driven global placement,
scan stitching, port buffers, repair and detailed placement. It met timing at SS with 5% derates on
cells and nets, 10% on the SRAMs, 35 ps of setup uncertainty and ideal clocks, with slack to spare.
Synthesis reported 14,761 cells, 3,513 of them registers, area 7,648.4 um2, and met the 1,111 ps
clock on its own estimate with 0 ps to spare. Detailed placement reported a utilization of 52.6%.
The flow and the timer printed::

  scan: 3513 flops swapped for scan flops
  scan: 282 clock gates with scan_en on their test enable
  chains: chain 0 holds 293 flops
  worst slack max 114.9
  tns max 0.0
  worst slack min 39.7

The ten worst endpoints are the response register's data bits (``u_pipe.rsp_data``), all from the
miss queue's answered flags through the answer choice and the response mux, 20 cells and 931 ps.
On global-route parasitics the same path reads 952 ps and +93.7 ps::

  Startpoint: u_missq.entry_answered[3]$_SDFFE_PP0P_
  Endpoint: u_pipe.rsp_data[1]$_DFF_P_
      46   37.2  109.3   85.3  794.5 ^ _17338_/Y (OR2x6_ASAP7_75t_R)
                             952.4   data arrival time
                              93.7   slack (MET)

The SRAM paths have more room. The worst read path, from a tag macro through the compare to the way
mask at E4, has +225.6 ps, and the worst path into an SRAM address pin +127.0 ps. The request valid
reaches the root clock gate's enable with +364.1 ps, a margin that the clock tree will shrink by the
slice's insertion delay, since that gate sits at the clock pin.

=====================================  =====================
Figure                                 Value
=====================================  =====================
Cells after synthesis                  14,761 (3,513 flops)
Cells after placement                  16,261, 2,326 taps, 8 macros
Threshold flavours                     RVT 98.3%, LVT 1.7%, SLVT 0%
Design area (cells, taps, macros)      8,221 um2
Utilization                            52.5% (floorplan check)
Worst setup slack, placement RC        +114.9 ps
Worst setup slack, global-route RC     +93.7 ps
Total negative slack                   0
Worst hold slack (ideal clocks)        +39.7 ps
Global-route overflow                  0 (11% of tracks used)
Scan chains                            12, of 290 to 293 flops
Equivalence with the RTL               proved (scan_en held at 0)
=====================================  =====================

No clock tree, routing, extraction or DRC was run, and hold was timed at SS only. The SRAM figures
rest on the macro's typical-only view and are estimates.
