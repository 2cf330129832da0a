Slice placement: target density
===============================

With 2,500 um2 of cells in 9,470 um2 of free core, global placement at the default target density of
0.6 packs the logic into a block west of the middle, between the request and flush pins and the
macro row, and leaves the east quarter of the core almost empty (the layout picture shows it). The
plan's tag compare under each pair would call for a flatter spread, so four densities were tried
from the same scan netlist, each through timing-driven global placement, stitching, port buffers,
repair and detailed placement, and timed at SS with 5% derates, 35 ps uncertainty and ideal clocks.

===============  =========================  =========  ===========
Target density   Worst setup slack (place)  TNS        Design area
===============  =========================  =========  ===========
0.60             +115.8 ps                  0          8,221 um2
0.45             +80.7 ps                   0          8,227 um2
0.35             +37.5 ps                   0          8,236 um2
uniform          +23.3 ps                   0          8,249 um2
===============  =========================  =========  ===========

Every spread cost slack, since the deep paths run between the miss queue, the pipeline registers and
the port edge rather than to single macros, so the flow keeps 0.6. Global routing of the kept
placement overflows nowhere (11% of the tracks in use, the tightest spot at 85% of what detailed
routing can fill). The staged flow reads +114.9 ps on it, and the parasitics of global routing
take 21 ps off that (+93.7 ps).

Only one placement seed was tried at each density. No clock tree was built, so skew and the root
clock gate's early clock are not in these figures.
