Top clock tree: balance point and extraction
============================================

The core clock tree of the top is built by the tree builder from the clock pin at the north centre.
It runs down the central channel to the spine and out to the eight slice clock pins and to the
top's own registers. Each slice's Liberty view carries its internal latency as
``min_clock_tree_path`` and ``max_clock_tree_path``, and the builder delays the top's registers to
meet it. The APB clock gets its own tree of seven buffers.

Balance point
-------------

By default the builder balances the top's registers against the longest path inside each slice.
Flat skew is taken from the earliest register of any slice to the latest register of the top, so
that choice adds the slice's whole internal spread (185 to 249 ps at SS in these views) to the top's
own. The tree stage now reads a copy of the slice views in which both arcs hold their mean
(``flow/iotlb_top/cts.tcl``), and the top's registers meet the middle of the slice's registers.
The timing arcs are unchanged, and later stages read the slice views as they are.

===================================================  ================  ================
Figure (SS, after the tree, placement RC)            Longest path      Mean path
===================================================  ================  ================
Slice clock pins                                     259 to 265 ps     258 to 265 ps
Top registers                                        522 to 544 ps     474 to 504 ps
Slice registers (pin plus Liberty latency)           444 to 513 ps     444 to 514 ps
Flat estimate of skew                                100 ps            70 ps
Latest register                                      544 ps            514 ps
===================================================  ================  ================

Extraction without wires
------------------------

The first routed run read setup +143.9 ps and hold -22.0 ps, with the slice pins at 116 ps. The
router's ``extract_parasitics`` had handed nothing to the timer. Its log noted that timing and
power see none of the extracted wires until ``write_spef`` and ``read_spef`` bring them in.

The route stage and the Liberty views now hand the extraction to the timer by ``write_spef`` and
``read_spef``. On the same layout the timing then read +43.0 ps and +4.3 ps, and routed repair (a
round of timing repair with routing again, here with a 10 ps hold margin) left setup at +3.1 ps
and hold at +12.4 ps. That repair now runs in the ECO stage (``flow/eco.tcl``, stage ``7_eco``)
after the route stage. The top was then built again on the slice's routed views at its 1.6:1
outline (165.888 x 103.680 um, internal latency 180 to 244 ps at SS), with the sign-off fixes of
``top_first_signoff.rst``, and routed to +1.6 ps and +12.5 ps.

=====================================  ==============  ==============  ==============  ==============
Figure (routed, extracted)             Trial, SS       Trial, FF       Final, SS       Final, FF
=====================================  ==============  ==============  ==============  ==============
Slice clock pins                       236 to 241 ps   125 to 128 ps   224 to 240 ps   118 to 132 ps
Top registers                          449 to 492 ps   226 to 253 ps   449 to 501 ps   232 to 267 ps
Slice registers (pin plus latency)     422 to 489 ps   237 to 268 ps   404 to 484 ps   226 to 267 ps
Flat estimate of skew                  71 ps           42 ps           96 ps           41 ps
=====================================  ==============  ==============  ==============  ==============

The flat estimate adds each slice's Liberty latency at its first slew index to the arrival at its
pin, at the late edge for SS and the early edge for FF. It is not the flat measurement of the whole
block, which needs both levels' sign-off parasitics. In the final run the slice pins spread over
16 ps, because the slice columns do not sit at equal distances from the trunk, and that spread adds
to the slice's own 64 ps. The top's own registers spread over 19 ps after the tree and over 52 ps
after routed repair, so the final estimate of 96 ps leaves almost nothing of the 100 ps limit. The
next step is to balance the slice pins and hold the top's tree during routed repair. The trial used
slice views written from the slice's clock-tree database. Both rest on the SRAM's typical-only
view, so every figure is an estimate.
