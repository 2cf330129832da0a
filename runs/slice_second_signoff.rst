Slice sign-off on the 1.6:1 outline
===================================

The slice was rebuilt with its die sized for 1.6:1 (165.888 x 103.680 um,
core 161.568 x 99.360 um) and 53% utilization after the tree and hold
buffers, and the sign-off command was run on it in full. The session ended
before its DRC and mutant steps had reported, so the run gave no verdict.
Every step that had reported passed::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 29 s
  PASS  structure    6 of 6 items passed, 30 s
  PASS  design       14 of 14 items passed, 57 s
  PASS  placement    4 of 4 items passed, 135 s
  PASS  lvs          7 of 7 items passed, 145 s
  PASS  routing      6 of 6 items passed, 210 s
  PASS  electrical   13 of 13 items passed, 225 s
  PASS  parasitics   3 of 3 items passed, 226 s
  PASS  slack        36 of 36 items passed, 227 s
  PASS  corners      11 of 11 items passed, 227 s
  PASS  rtl          6 of 6 items passed, 361 s
  PASS  crossings    2 of 2 items passed, 383 s
  PASS  equiv        6 of 6 items passed, 383 s
  PASS  grid         7 of 7 items passed, 389 s
  PASS  exceptions   3 of 3 items passed, 703 s
  PASS  clocks       10 of 10 items passed, 704 s
  PASS  constrained  19 of 19 items passed, 704 s
  PASS  sdc          22 of 22 items passed, 705 s
  PASS  bench        15 of 15 items passed, 850 s
  PASS  macros       7 of 7 items passed, 883 s
  PASS  power        3 of 3 items passed, 979 s
  PASS  ir           2 of 2 items passed, 1103 s
  PASS  coverage     3 of 3 items passed, 1174 s
  PASS  gatesim      24 of 24 items passed, 1243 s

The routed slice reads 52.76% utilization (``check-utilization``) and, in
the flow's own extracted timing, +98.9 ps of setup and +10.4 ps of hold.
The mutant draw of the same bench catches 25 of 30 general mutants and
passes its control draw (``runs/bench_mutants.rst``), so the run is
expected to fail there; DRC and the run record were not seen.
