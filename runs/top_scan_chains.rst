Top scan chains
===============

The top's own scan flops are stitched after global placement by ``flow/iotlb_top/stitch.tcl``.
Each flop is sorted by the clock port behind its clock pin, through clock gates and buffers, and the
flops of each domain are ordered as a snake through 5 um columns from west to east. The core domain
is cut into 19 chains of nearly equal length and the APB domain makes chain 19. The reset
synchronizer flops have an asynchronous clear and no scan twin, so they stay out of the chains.

A synchronizer's first stage is always followed in its chain by its own second stage, which the
script finds through the inverter that keeps the register polarity. No chain can then end on a first
stage, and a first stage drives nothing outside its synchronizer. The first run stopped on exactly
that search, because the second stage hangs behind an inverter::

  chains: 7143 scan flops clocked from clk
  chains: 56 scan flops clocked from apb_pclk
  Error: place.tcl, 36 chains: no second stage behind u_apb.u_cdc.u_request_sync.first_stage$_DFF_P_

With the search through buffers and inverters the chains of the routed top come out as below. Each
chain ends in a buffer to its ``scan_out`` pin, in place of the tie that the RTL gives it.

=============  ======  =========  ========================
Chains         Clock   Flops      Columns along x
=============  ======  =========  ========================
0              clk     376        15 to 266 um
1 to 17        clk     376 each   265 to 475 um, 7 to 26
                                  um for each chain
18             clk     375        471 to 652 um
19             apb     56         34 to 99 um
=============  ======  =========  ========================

Most registers sit in the crossbars and the context compressor at the middle of the spine, so the
chains there are narrow and the two outer core chains are long.

The core chains hold 376 of the 400 flops allowed, so the top has room for about 450 more core
flops before it needs a twentieth core chain. The chains have not been shifted in simulation yet,
and the shift mode's hold has been checked only through sign-off's timing of that mode.
