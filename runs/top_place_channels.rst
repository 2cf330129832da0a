Top placement: cells in the slice channels
==========================================

The first placement of ``iotlb_top`` met timing with placement parasitics (worst setup slack +68 ps)
and missed it by 205 ps once the parasitics came from global routing. All 133 failing endpoints were
translation port outputs (``tr0_rsp_data`` and ``tr2_rsp_data`` most), with the output register in the
spine and the pin on M7 over a slice.

Repair had put the last buffer of each such output in the 10 um channel next to the pin field, down at
the die edge. The slices block M1 to M6, so every horizontal layer, and that buffer can reach a pin
only 8 um away by going back up the channel to the spine, along it and down M7 again. The placement
estimate saw 8 um of wire, and global routing saw more than 300 um::

  Startpoint: u_rsp_xbar.rsp_data[121]$_DFFE_PP_
  Endpoint: tr2_rsp_data[1] (output port clocked by clk)
       1   64.6  534.0  129.9  416.6 ^ rebuffer7020/Y (BUFx2_ASAP7_75t_R)
                 932.9  286.9  703.5 ^ tr2_rsp_data[1] (out)
                              -182.5   slack (VIOLATED)

The fix drops the row pieces in the channels (``tapcell -row_min_width``, in
``flow/iotlb_top/floorplan.tcl``), so that no cell can be placed there and every port driver sits in
the spine above its pin. Hard placement blockages were tried first and failed ``check_placement``,
because the taps and endcaps that ``tapcell`` had put in the channels lay under them.

=====================================  ==========  ==========
Figure (SS, ideal clocks)              Before      After
=====================================  ==========  ==========
Worst setup slack, placement RC        +68.1 ps    +76.2 ps
Worst setup slack, global-route RC     -204.9 ps   +51.4 ps
Total negative slack, global-route RC  -6510 ps    0
Worst hold slack                       +4.7 ps     +5.7 ps
Rows (pieces)                          2492        200
=====================================  ==========  ==========

Both runs used the first top RTL and the slice's abstract and timing views from its placed
(not routed) layout, whose SRAMs have a typical view only, so every figure here is an estimate. No
clock tree was built and no detailed route was run.
