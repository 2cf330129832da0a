Slice: clock tree and the SRAM clock branch
===========================================

The clock tree stage (``flow/iotlb_slice/cts.tcl``) starts from the placed slice. It moves the root
clock gate (``u_root_gate``) onto the first row above the clock pin, takes the eight SRAM clock pins
off the root net, builds the tree with BUFx12f cells and clock wires estimated on M5, and then hangs
the SRAMs back on the register tree. The constraints are read again with the tree built, so that the
port budgets count from the mean register arrival, and setup and hold are repaired with the slow and
the fast corner loaded and a hold margin of 10 ps.

First try: SRAMs on a leaf's input net
--------------------------------------

The first script joined each SRAM clock pin straight to the input net of the nearest leaf buffer
that drives ungated registers. The only ungated registers sit near the pin field, 68 to 124 um from
the macro row, so four SRAM pins (25 fF each) ended on one long net. The SRAMs were clocked 300 ps
after the registers, and hold repair ran into its buffer limit.

The tree builder reported register latencies of 256.0 to 267.5 ps, a skew of 11.6 ps and a largest
slew at a register of 35.3 ps, while the clock reached ``u_pipe.way_macros[3].u_data.u_macro/clk``
at 577.1 ps. Hold repair reached the maximum buffer count and stopped after inserting 3,846
buffers. The worst path then ran from ``u_missq.install_entry_q\[0\]$_SDFFE_PP0P_/CLK`` to
``u_pipe.way_macros\[1\].u_data.u_macro/wd_in[1]`` with a slack of -14.175 ps.

Fix: a buffer for each way
--------------------------

Each way's tag and data macros now get a BUFx12f of their own, placed in the pair's channel between
their clock pins. The script tries the buffer's input on the 16 ungated tree nets nearest to it and
keeps the one that clocks the SRAMs closest to the mean register arrival at the slow corner. A first
version that picked nets by their arrival alone left way 3 at 282 ps against a mean of 258 ps,
because the only candidate was 109 um away.

The root gate was then swapped from the wrapper's ICGx1 to ICGx4, since it drives the root buffer
of the whole tree. That took 29 ps off the insertion delay.

=========================================  ===============  ===============  ===============
Figure (SS, placement parasitics)          SRAMs on a leaf  Buffer per way   And ICGx4 root
=========================================  ===============  ===============  ===============
Register latency (tree builder)            256 to 268 ps    264 to 281 ps    235 to 254 ps
Mean register arrival                      not measured     261.2 ps         234.2 ps
SRAM clock arrival                         571 to 577 ps    247 to 263 ps    233 to 240 ps
Hold buffers added                         3,846 (limit)    384              283
Worst setup slack after repair             -14.2 ps         +131.3 ps        +133.7 ps
Worst hold slack after repair              not closed       +10.0 ps         +10.0 ps
=========================================  ===============  ===============  ===============

The stage as committed ran after the macro row's spacing fix (``slice_first_route``) and with
scan_en set free for the repair, so that the shift paths get hold repair too. It gave +127.7 ps of
setup and +10.0 ps of hold slack with 338 hold buffers, and 8,451 um2 of cells, taps and macros.

At the tree stage the worst setup path is the request valid into the root gate's enable, which sees
the clock about 230 ps before the registers do. It has +165 ps on the routed slice, where the miss
queue's install choice is the worst path instead.

On the routed and extracted slice (``6_route``) the registers' mean arrival is 229.6 ps at SS and
129.0 ps at FF, with the registers between 221.5 and 239.6 ps at SS (middle of early and late). The
SRAMs read 188 to 204 ps there, 26 to 41 ps ahead of the mean, since the estimate priced their long
branches on M5 alone. An early SRAM clock eases hold at the SRAM inputs and costs the read path,
which has over 200 ps of slack, so it was left as it is.

These runs used the slice RTL with the changed miss queue (15,011 cells after synthesis). The SRAM
figures rest on the macro's typical-only view and are estimates.
