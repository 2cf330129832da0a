Slice: first full sign-off
==========================

The routed slice (``build/iotlb_slice/6_route.def`` and ``build/iotlb_slice/views/iotlb_slice.gds``,
from ``make slice-route``) went through the whole sign-off once::

  signoff run signoff/iotlb_slice.toml -j 8 --out build/signoff/iotlb_slice

It took 35 minutes and ended with::

  SIGNOFF FAIL iotlb_slice (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim,
  record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every layout, timing and deck check passed. The failures come from one testbench run and from the
run table of sign-off, not from the layout.

Results
-------

=====================================  ==============================  ==============================
Figure                                 func                            shift
=====================================  ==============================  ==============================
Setup slack SS / TT / FF               +140.5 / +306.7 / +384.7 ps     +5.150 / +5.259 / +5.320 ns
Hold slack SS / TT / FF                +18.7 / +15.8 / +10.1 ps        +18.7 / +15.8 / +10.1 ps
Mean register clock arrival            228.2 ps SS, 163.8 TT, 128.4 FF same
=====================================  ==============================  ==============================

=====================================  ==============================
Figure                                 Value
=====================================  ==============================
Clock skew / port skew                 18.4 ps / 9.6 ps
Largest clock slew                     24.5 ps
Router violations                      0
DRC                                    0 judged (16,995 markers in 11 rules that stock blocks break too)
LVS                                    7 of 7 (SRAM as a black box by its LEF pins)
Static IR drop                         0.41% (2.8 mV), limit 1.0%
Power (workload, TT)                   20.8 mW, of which 18.5 mW in the SRAMs
Cells placed / cell area               18,075 / 2,808 um2
Utilization                            54.18% (cells, taps and macros over the core)
Hit latency / lookup rate (bench)      7 cycles / 3,443 per 1,000 cycles
=====================================  ==============================

The worst setup path at SS is ``u_missq.install_entry_q[1]`` to ``u_missq.install_allowed`` with
+140.5 ps. The path from the miss queue's answered flags to ``u_pipe.rsp_data`` that was the
deepest before the tree now ends at a register in the miss queue (``u_missq.answer_data``) and has
+134.5 ps on the flow's extraction. The worst hold end is a scan-data input at FF
(``u_missq.entry_store[0].ctx_q[4]/SI``, +10.1 ps), which is the repair's 10 ps margin for flat
timing at the top.

Failures
--------

One bench test fails, and with it every check that runs the bench::

  FAIL  bench        13 of 16 items passed, 1196 s
        fail run/test=core_reset,seed=6: BENCH FAIL, after: ERROR 7104845 cycle 6395 [core_reset]
          probe 13 not answered after 4000 cycles
        fail pending/test=workload*: nothing fails under the pending row iotlb_slice:bench:test=workload*: remove the row
        fail pending/test=random*: nothing fails under the pending row iotlb_slice:bench:test=random*: remove the row
  ERROR coverage     1 of 2 items passed, 1447 s
        error run: run test=core_reset,seed=6 of iotlb_tb does not pass
  ERROR mutants      0 of 1 items passed, 1572 s
        error run: with no mutant on, run test=core_reset,seed=6 of iotlb_tb does not pass on the RTL as Yosys reads it
  FAIL  gatesim      20 of 22 items passed, 1692 s
        fail synth/test=core_reset,seed=6: fails from seed1, seed2, seed3, ones: BENCH FAIL
        fail final/test=core_reset,seed=6: fails from seed1, seed2, seed3, ones: BENCH FAIL

The core reset test fails the same way on the RTL, on the synthesized netlist and on the routed
netlist, so the cause is in the RTL or the bench, not in the layout. The bench's rows for the
workload and random tests in ``tb/pending`` no longer match a failure and must be removed. Mutants
and coverage did not run past their first bench run.

The record check fails because ``runs/signoff.csv`` has no row for the slice yet::

  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for iotlb_slice: run once with --record, and commit it

The project's own utilization check also fails on the routed slice (``make check-utilization
SLICE_LAYOUT_DEF=build/iotlb_slice/6_route.def``: 54.18% against 53% +-1). See
``slice_first_route``.

The flat timing, clock tree and other project scripts were not run, because they need the top's
sign-off output. The SRAM figures rest on the macro's typical-only view and are estimates, and so do
the power and IR drop, which count the SRAM's Liberty power.
