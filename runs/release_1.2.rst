Release 1.2 run
===============

``make signoff SIGNOFF_FLAGS=--record`` was run at 18:30 in a fresh clone of commit 188efae with
an empty build folder. It rebuilt both levels of both grades from the RTL to GDS, side by side,
ran the sign-off command in full on each of the four configurations, and then every project
check of each grade. No commit was changed while it ran. It ended with exit status 0 after
11,694 s (3 hours 15 minutes)::

  900mhz: own-checks: PASS
  1ghz: own-checks: PASS

The slices' flows and sign-off took 25 minutes for both grades together, the tops' flows 8
minutes, and the tops' sign-off 1 hour 57 minutes, of which DRC took 6,347 s at the 900 MHz top
and 6,373 s at the 1 GHz top. The own checks of both grades took 52 minutes. ``make -j2 handoff
THREADS=2``, ``make handoff-read``, and the 1 GHz grade's ``make worst-paths`` and ``make
spine-budgets`` ran in the same clone beside the tops' sign-off.

This run replaces the first release run, of commit da22e39, in which one own check of the 1 GHz
grade failed on a missing cell model and passed only when run again after the fix (see the last
section). Between the two commits only the cell models of the gate-level checks, the own
checks' search for each grade's sign-off folders, records, documents and CI changed. The two
runs gave the same synthesized netlists and the same routed layouts, byte for byte, at all four
levels, and the same sign-off figures (see Reproducibility).

Verdicts
--------

::

  SIGNOFF PASS iotlb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS iotlb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS iotlb_slice_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS iotlb_top_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The clone stood where sign-off's lock check finds the locked files, and the check passed in all
four runs (``PASS  lock  3 of 3 items passed``). The ``record`` check wrote the run's main
figures to ``runs/signoff.csv``, which came out byte for byte as committed.

Own checks
----------

Every project check of both grades passed in this one run, ``check-reset-xstate-netlist`` of
the 1 GHz grade included (``check_reset_xstate: PASS no control output unknown after reset``,
0 unknown outputs). Every figure that the own checks print equals that of the first release
run.

==========================================  ===========================  ===========================
Check                                       900 MHz grade                1 GHz grade
==========================================  ===========================  ===========================
``sim`` (12 bench runs, simulator)          12 passed                    12 passed, at 1.0 ns
``check-model-figures``                     7 cycles; 3,426 (3,440)      7 cycles; 3,433 (3,440)
``check-reset-xstate``, RTL and netlists    pass, pass                   pass, pass             
``check-vt-share``                          0% SLVT                      0% SLVT
``check-utilization``                       52.63%                       52.77%
``check-channels``                          10.032 um                    10.032 um
``check-flat-timing``, setup SS             +47.2 ps                     +28.0 ps
``check-flat-timing``, hold SS / FF         +18.8 / +1.8 ps              +20.5 / +0.7 ps
``check-clock-tree``, skew SS / FF          69.6 / 44.8 ps               78.8 / 49.3 ps
``check-clock-tree``, insertion SS / FF     540.4 / 329.2 ps             529.7 / 324.0 ps
``check-idle-power``                        13.8% (4.46 of 32.26 mW)     12.8% (4.59 of 35.84 mW)
``check-scan-shift``                        116 chains, longest 381      116 chains, longest 381
``check-ir-sum``, VDD / VSS                 1.880% / 1.698%              2.062% / 1.879%
``check-bump-current``, largest VDD / VSS   12.76 / 12.45 mA             14.10 / 13.75 mA
``check-bump-sources``                      pass                         pass
``check-top-floorplan``, placed and routed  pass, pass                   pass, pass
==========================================  ===========================  ===========================

Flat hold at FF is the thinnest margin in both grades. Its worst end is an input port path at
the 0 ps minimum delay, which the flat session counts from another reference register than
sign-off's top: ``tr1_req_data[1]`` into ``g_port[1].u_port_in.stage_data[1]`` at 900 MHz, and
``tr1_rsp_ready`` into ``u_rsp_xbar.entry_valid[26]`` at 1 GHz.

Figures
-------

Sign-off's figures are from each configuration's ``report.json``, and the others from the
project's own checks of the same run. Power, drop and bump currents rest on the SRAM's
typical-only view and are estimates.

=========================================  ===================  ===================
Figure                                     900 MHz grade        1 GHz grade
=========================================  ===================  ===================
Slice setup, worst mode and corner         +109.1 ps            +12.0 ps
Slice hold, worst mode and corner          +10.2 ps             +9.3 ps
Top setup, worst mode and corner           +47.2 ps             +27.5 ps
Top hold, worst mode and corner            +10.1 ps             +8.1 ps
Slice drop, worst rail                     0.56% (3.94 mV)      0.60% (4.24 mV)
Top drop, worst rail                       1.32% (9.22 mV)      1.46% (10.20 mV)
Slice power, full-load window              23.1 mW              25.5 mW
Top power with eight slices                196.9 mW             217.6 mW
Slice cells, synthesized / routed          15,193 / 17,580      15,163 / 17,705
Top's own cells, synthesized / routed      28,095 / 38,984      28,913 / 39,815
Top cell area / wire length                6,449 um2 / 869 mm   6,541 um2 / 875 mm
Coverage, lines / branches, slice / top    100/100, 99.9/99.5   100/100, 99.9/99.5
Mutants, slice / top (control)             27 / 26 of 30        27 / 26 of 30
                                           (17 / 19 of 20)      (17 / 19 of 20)
Hit latency / lookups per 1,000 cycles     7 / 3,426            7 / 3,433
DRC, LVS, routing                          clean                clean
=========================================  ===================  ===================

The 900 MHz slice gave the same figures as in release 1.1, since no change reaches it: its RTL
is the same, and the change stage's new gate swap acts only where setup falls short. The 900 MHz top was laid out again on the new RTL: setup rose from +43.3 to
+47.2 ps, hold stayed at +10.1 ps, and the top's own routed cells rose from 38,810 to 38,984.
At 1 GHz the top's change stage swapped two clock gates to LVT,
``g_port[0].u_port_in.u_stage_gate.u_icg`` and ``u_rsp_xbar.g_port[1].u_gate.u_icg`` (an earlier
version of this record named only the second; the change stage's log of both release runs names
both), and ended 1.9 ps short of its 10 ps hold margin, which it reported.


Hand-off
--------

``make -j2 handoff THREADS=2`` ran in the same clone beside the tops' DRC and wrote both grades'
sets in 657 s. Each manifest names its grade and the commit::

  Auckland-IOTLB hand-off views, 900mhz grade
  commit 188efae2c64cc57fb716d8e77ad381235f8c34e1
  built from a clean tree

and lists 21 files and ``FIGURES.rst`` (``handoff_figures: PASS`` for each grade). ``make
handoff-read`` then read both sets in 1,357 s (``handoff_read: PASS`` for each grade). The
abstracts passed against their Liberty views, and every session of flat timing passed, with
the same figures as in the first release run:

=============  =====================  =====================
Mode, corner   900 MHz, setup / hold  1 GHz, setup / hold
=============  =====================  =====================
func SS        +47.2 / +18.8 ps       +27.4 / +19.7 ps
func TT        +217.5 / +13.7 ps      +137.9 / +15.2 ps
func FF        +286.2 / +9.8 ps       +192.7 / +8.1 ps
shift SS       +225.7 / +18.8 ps      +267.2 / +19.7 ps
shift TT       +494.7 / +13.7 ps      +486.7 / +15.2 ps
shift FF       +646.0 / +9.8 ps       +608.9 / +8.1 ps
=============  =====================  =====================

Spine timing against the slice budgets
--------------------------------------

``make GRADE=1ghz spine-budgets`` on the release's routed 1 GHz top (the same report in both
release runs) gave the top's part of each
slice interface. Two of them exceed the budgets that were derived from the top of the closure
run (``runs/grade_1ghz_closure.rst``, step 5), because the top was laid out again on the slice
that those budgets produced:

============================================  ============  ============
Slice pins                                    Top's part    Budget
============================================  ============  ============
``req_valid``                                 560.1 ps      560 ps
``req_data``                                  770.9 ps      820 ps
levels: worst ``flush_mask``                  365.5 ps      380 ps
words: worst ``fill_data``                    624.9 ps      700 ps
``rsp_valid``, ``rsp_data``                   694.8 ps      740 ps
other outputs: worst ``flush_done``           620.7 ps      580 ps
============================================  ============  ============

The slice meets every budget alone, and the top meets the slice's real timing, since sign-off
times it on the slice's Liberty views. Flat timing of the whole block, which adds the two parts
on the same wires, passes in both modes at SS and FF. The budgets of ``req_valid`` and of the
slice outputs other than the responses are therefore no longer a bound that the top keeps; this
is listed in the README.

A second round of derivation, from the release's top by the same rule (the top's part plus 5%,
rounded up to 10 ps), gives ``req_valid`` 590 ps, ``req_data`` 810, levels 390, words 660,
responses 730 and other outputs 660. ``make GRADE=1ghz budget-groups`` (commit 2f2f04f) timed the
release's 1 GHz slice at SS, from this run's sign-off layout and extraction, first with its own
constraints and then with the second round's budgets in their place (``BUDGET_TRY``):

=============  =============  ==============  ==========================================
Group          Round 1 slack  Round 2 slack   Worst end, round 2
=============  =============  ==============  ==========================================
``req_valid``  +36.5 ps       +6.5 ps         ``u_root_gate.u_icg/ENA``
``req_data``   +12.0 ps       +22.0 ps        ``u_in.input_data[59]``
levels         +52.3 ps       +42.3 ps        ``u_root_gate.u_icg/ENA`` from ``flush_mask[0]``
words          +105.8 ps      +145.8 ps       ``u_sweep.range_vpn_seen[33]``
responses      +57.3 ps       +67.3 ps        ``rsp_data[34]``
other outputs  +108.5 ps      +28.5 ps        ``scan_out[11]``
=============  =============  ==============  ==========================================

So the released slice meets the second round's budgets in every group, and the released top's
part of each path lies inside them by construction: on the released layouts the second round
bounds both levels. Adopting it changes the slice's constraints, and with them its synthesis and
layout, so the 1 GHz grade would have to be built and signed off again; release 1.2 keeps the
first round.

Worst paths of the 1 GHz grade
------------------------------

``make GRADE=1ghz worst-paths`` timed the sign-off layouts and extractions of this run with the
grade's constraints. Its worst setup and hold figures equal sign-off's at every level, mode and
corner, all 24 of them, and its 30 reports are byte for byte those of the first release run. Each list gives the slack in ps, the end and its start.

* Slice, ``func``: setup is bound by the request data into the input register at its 820 ps
  budget, the interface with the longest spine path; hold by the same ports at their 20 ps
  minimum delay against the mean register clock.
* Top, ``func``: setup is bound by the response readies at their 555 ps budget, into a port's
  output clock gate (whose gate takes the clock about 160 ps before the mean), the owed credits
  and the landing entries' valid bits, and by one grant path into a slice's ``req_valid``; hold
  by request data ports at their 0 ps minimum delay.
* Shift: setup keeps over 200 ps everywhere at the 10 ns shift clock; hold is bound by scan
  paths between neighbouring flops and by the same ports as in ``func``.

iotlb_slice, func, SS, setup::

  12.0  u_in.input_data[59]$_DFF_P_  from  req_data[59]
  12.9  u_in.input_data[28]$_DFF_P_  from  req_data[28]
  13.5  u_in.input_data[36]$_DFF_P_  from  req_data[36]
  13.6  u_in.input_data[10]$_DFF_P_  from  req_data[10]
  13.7  u_in.input_data[17]$_DFF_P_  from  req_data[17]
  13.9  u_in.input_data[1]$_DFF_P_  from  req_data[1]
  13.9  u_in.input_data[56]$_DFF_P_  from  req_data[56]
  13.9  u_in.input_data[4]$_DFF_P_  from  req_data[4]
  14.0  u_in.input_data[15]$_DFF_P_  from  req_data[15]
  14.0  u_in.input_data[26]$_DFF_P_  from  req_data[26]

iotlb_slice, func, SS, hold::

  9.3  u_in.input_data[41]$_DFF_P_  from  req_data[41]
  9.3  u_in.input_data[42]$_DFF_P_  from  req_data[42]
  9.3  u_in.input_data[43]$_DFF_P_  from  req_data[43]
  9.5  u_in.input_data[46]$_DFF_P_  from  req_data[46]
  9.6  u_in.input_data[44]$_DFF_P_  from  req_data[44]
  9.6  u_in.input_data[45]$_DFF_P_  from  req_data[45]
  9.8  u_in.input_data[47]$_DFF_P_  from  req_data[47]
  9.9  u_in.input_data[48]$_DFF_P_  from  req_data[48]
  10.2  u_in.input_data[49]$_DFF_P_  from  req_data[49]
  12.5  u_missq.fill_word[0]$_DFF_P_  from  fill_data[0]

iotlb_slice, func, TT, setup::

  56.4  u_in.input_data[59]$_DFF_P_  from  req_data[59]
  56.9  u_in.input_data[28]$_DFF_P_  from  req_data[28]
  57.4  u_in.input_data[36]$_DFF_P_  from  req_data[36]
  57.5  u_in.input_data[10]$_DFF_P_  from  req_data[10]
  57.5  u_in.input_data[17]$_DFF_P_  from  req_data[17]
  57.6  u_in.input_data[26]$_DFF_P_  from  req_data[26]
  57.6  u_in.input_data[56]$_DFF_P_  from  req_data[56]
  57.7  u_in.input_data[15]$_DFF_P_  from  req_data[15]
  57.7  u_in.input_data[54]$_DFF_P_  from  req_data[54]
  57.7  u_in.input_data[52]$_DFF_P_  from  req_data[52]

iotlb_slice, func, TT, hold::

  9.3  u_missq.fill_word[0]$_DFF_P_  from  fill_data[0]
  9.6  u_in.input_data[41]$_DFF_P_  from  req_data[41]
  9.6  u_in.input_data[42]$_DFF_P_  from  req_data[42]
  9.6  u_in.input_data[43]$_DFF_P_  from  req_data[43]
  9.8  u_in.input_data[46]$_DFF_P_  from  req_data[46]
  9.8  u_in.input_data[45]$_DFF_P_  from  req_data[45]
  9.8  u_in.input_data[44]$_DFF_P_  from  req_data[44]
  10.1  u_in.input_data[47]$_DFF_P_  from  req_data[47]
  10.3  u_in.input_data[48]$_DFF_P_  from  req_data[48]
  10.5  u_in.input_data[49]$_DFF_P_  from  req_data[49]

iotlb_slice, func, FF, setup::

  80.1  u_in.input_data[59]$_DFF_P_  from  req_data[59]
  80.4  u_in.input_data[28]$_DFF_P_  from  req_data[28]
  80.7  u_in.input_data[0]$_DFF_P_  from  req_data[0]
  80.8  u_in.input_data[36]$_DFF_P_  from  req_data[36]
  80.8  u_in.input_data[26]$_DFF_P_  from  req_data[26]
  80.8  u_in.input_data[17]$_DFF_P_  from  req_data[17]
  80.8  u_in.input_data[10]$_DFF_P_  from  req_data[10]
  80.9  u_in.input_data[56]$_DFF_P_  from  req_data[56]
  80.9  u_in.input_data[54]$_DFF_P_  from  req_data[54]
  80.9  u_in.input_data[52]$_DFF_P_  from  req_data[52]

iotlb_slice, func, FF, hold::

  9.6  u_in.input_data[41]$_DFF_P_  from  req_data[41]
  9.7  u_in.input_data[42]$_DFF_P_  from  req_data[42]
  9.7  u_in.input_data[43]$_DFF_P_  from  req_data[43]
  9.8  u_sweep.clear_req_seen$_SDFF_PP0_  from  clear_req
  9.8  u_in.input_data[46]$_DFF_P_  from  req_data[46]
  9.8  u_sweep.flush_mask_seen[8]$_SDFF_PP0_  from  flush_mask[8]
  9.9  u_in.input_data[45]$_DFF_P_  from  req_data[45]
  9.9  u_in.input_data[44]$_DFF_P_  from  req_data[44]
  10.1  u_in.input_data[47]$_DFF_P_  from  req_data[47]
  10.2  u_sweep.flush_mask_seen[2]$_SDFF_PP0_  from  flush_mask[2]

iotlb_slice, shift, SS, setup::

  5188.5  scan_out[11]  from  u_pipe.e4_ppn[19]$_DFF_P_
  5202.8  scan_out[1]  from  u_missq.entry_store[3].tag_q[7]$_DFF_P_
  5205.6  scan_out[5]  from  u_missq.entry_store[1].vpn_q[0]$_DFF_P_
  5210.5  scan_out[4]  from  u_missq.entry_store[7].payload_q[46]$_DFF_P_
  5216.2  scan_out[9]  from  u_state.set_row[91].lru_bits[0]$_SDFF_PP0_
  5217.1  scan_out[8]  from  u_missq.entry_store[5].vpn_q[13]$_DFF_P_
  5225.4  scan_out[7]  from  u_pipe.e4_set[6]$_DFF_P_
  5234.9  scan_out[3]  from  u_state.set_row[12].valid_bits[1]$_SDFF_PP0_
  5234.9  scan_out[6]  from  u_state.set_row[204].lru_bits[2]$_SDFF_PP0_
  5237.9  scan_out[10]  from  u_state.set_row[134].valid_bits[2]$_SDFF_PP0_

iotlb_slice, shift, SS, hold::

  9.3  u_in.input_data[41]$_DFF_P_  from  req_data[41]
  9.3  u_in.input_data[42]$_DFF_P_  from  req_data[42]
  9.3  u_in.input_data[43]$_DFF_P_  from  req_data[43]
  9.5  u_in.input_data[46]$_DFF_P_  from  req_data[46]
  9.6  u_in.input_data[44]$_DFF_P_  from  req_data[44]
  9.6  u_in.input_data[45]$_DFF_P_  from  req_data[45]
  9.8  u_in.input_data[47]$_DFF_P_  from  req_data[47]
  9.9  u_in.input_data[48]$_DFF_P_  from  req_data[48]
  10.2  u_in.input_data[49]$_DFF_P_  from  req_data[49]
  12.5  u_missq.fill_word[0]$_DFF_P_  from  fill_data[0]

iotlb_slice, shift, TT, setup::

  5279.4  scan_out[11]  from  u_pipe.e4_ppn[19]$_DFF_P_
  5289.8  scan_out[5]  from  u_missq.entry_store[1].vpn_q[0]$_DFF_P_
  5291.2  scan_out[1]  from  u_missq.entry_store[3].tag_q[7]$_DFF_P_
  5295.2  scan_out[8]  from  u_missq.entry_store[5].vpn_q[13]$_DFF_P_
  5295.7  scan_out[4]  from  u_missq.entry_store[7].payload_q[46]$_DFF_P_
  5299.2  scan_out[9]  from  u_state.set_row[91].lru_bits[0]$_SDFF_PP0_
  5305.0  scan_out[7]  from  u_pipe.e4_set[6]$_DFF_P_
  5311.9  scan_out[6]  from  u_state.set_row[204].lru_bits[2]$_SDFF_PP0_
  5314.2  scan_out[3]  from  u_state.set_row[12].valid_bits[1]$_SDFF_PP0_
  5314.3  scan_out[10]  from  u_state.set_row[134].valid_bits[2]$_SDFF_PP0_

iotlb_slice, shift, TT, hold::

  9.3  u_missq.fill_word[0]$_DFF_P_  from  fill_data[0]
  9.6  u_in.input_data[41]$_DFF_P_  from  req_data[41]
  9.6  u_in.input_data[42]$_DFF_P_  from  req_data[42]
  9.6  u_in.input_data[43]$_DFF_P_  from  req_data[43]
  9.8  u_in.input_data[46]$_DFF_P_  from  req_data[46]
  9.8  u_in.input_data[45]$_DFF_P_  from  req_data[45]
  9.8  u_in.input_data[44]$_DFF_P_  from  req_data[44]
  10.1  u_in.input_data[47]$_DFF_P_  from  req_data[47]
  10.3  u_in.input_data[48]$_DFF_P_  from  req_data[48]
  10.5  u_in.input_data[49]$_DFF_P_  from  req_data[49]

iotlb_slice, shift, FF, setup::

  5330.8  scan_out[11]  from  u_pipe.e4_ppn[19]$_DFF_P_
  5338.1  scan_out[5]  from  u_missq.entry_store[1].vpn_q[0]$_DFF_P_
  5340.0  scan_out[8]  from  u_missq.entry_store[5].vpn_q[13]$_DFF_P_
  5341.6  scan_out[1]  from  u_missq.entry_store[3].tag_q[7]$_DFF_P_
  5343.3  scan_out[4]  from  u_missq.entry_store[7].payload_q[46]$_DFF_P_
  5345.4  scan_out[9]  from  u_state.set_row[91].lru_bits[0]$_SDFF_PP0_
  5350.8  scan_out[7]  from  u_pipe.e4_set[6]$_DFF_P_
  5355.2  scan_out[6]  from  u_state.set_row[204].lru_bits[2]$_SDFF_PP0_
  5356.9  scan_out[10]  from  u_state.set_row[134].valid_bits[2]$_SDFF_PP0_
  5359.0  scan_out[3]  from  u_state.set_row[12].valid_bits[1]$_SDFF_PP0_

iotlb_slice, shift, FF, hold::

  9.6  u_in.input_data[41]$_DFF_P_  from  req_data[41]
  9.7  u_in.input_data[42]$_DFF_P_  from  req_data[42]
  9.7  u_in.input_data[43]$_DFF_P_  from  req_data[43]
  9.8  u_sweep.clear_req_seen$_SDFF_PP0_  from  clear_req
  9.8  u_in.input_data[46]$_DFF_P_  from  req_data[46]
  9.8  u_sweep.flush_mask_seen[8]$_SDFF_PP0_  from  flush_mask[8]
  9.9  u_in.input_data[45]$_DFF_P_  from  req_data[45]
  9.9  u_in.input_data[44]$_DFF_P_  from  req_data[44]
  10.1  u_in.input_data[47]$_DFF_P_  from  req_data[47]
  10.2  u_sweep.flush_mask_seen[2]$_SDFF_PP0_  from  flush_mask[2]

iotlb_top, func, SS, setup::

  27.5  u_rsp_xbar.g_port[2].u_gate.u_icg/ENA  from  tr2_rsp_ready
  32.4  u_rsp_xbar.owed_base[5][2]$_DFF_P_  from  tr2_rsp_ready
  34.5  u_rsp_xbar.entry_valid[17]$_DFF_P_  from  tr1_rsp_ready
  36.0  g_slice[5].u_slice/req_valid  from  u_req_xbar.g_entry[5].slice_q[1]$_DFFE_PP_
  36.5  u_rsp_xbar.entry_valid[21]$_DFF_P_  from  tr1_rsp_ready
  37.2  u_rsp_xbar.entry_valid[26]$_DFF_P_  from  tr1_rsp_ready
  37.3  u_rsp_xbar.entry_valid[9]$_DFF_P_  from  tr1_rsp_ready
  37.4  u_rsp_xbar.entry_valid[25]$_DFF_P_  from  tr1_rsp_ready
  37.5  u_rsp_xbar.entry_valid[18]$_DFF_P_  from  tr1_rsp_ready
  37.6  u_rsp_xbar.entry_valid[15]$_DFF_P_  from  tr1_rsp_ready

iotlb_top, func, SS, hold::

  19.7  g_port[2].u_port_in.skid_data[34]$_DFF_P_  from  tr2_req_data[34]
  19.7  g_port[2].u_port_in.skid_data[21]$_DFF_P_  from  tr2_req_data[21]
  21.9  g_port[2].u_port_in.skid_data[36]$_DFF_P_  from  tr2_req_data[36]
  22.6  g_port[0].u_port_in.skid_data[45]$_DFF_P_  from  tr0_req_data[45]
  22.8  g_port[1].u_port_in.stage_data[70]$_DFF_P_  from  tr1_req_data[70]
  22.9  u_inv.command[58]$_DFF_P_/SI  from  ctx_rst_n$_DFF_P_
  23.6  u_rsp_xbar.g_port[2].data_q[59]$_DFF_P_/SI  from  u_regs.delivered_tag[20]$_DFF_P_
  24.2  g_port[0].u_port_in.accepted$_DFF_P_  from  tr0_req_valid
  25.1  g_port[2].u_port_in.stage_data[42]$_DFF_P_  from  tr2_req_data[42]
  25.4  g_port[1].u_port_in.stage_data[67]$_DFF_P_  from  tr1_req_data[67]

iotlb_top, func, TT, setup::

  138.5  g_port[0].u_port_in.u_stage_gate.u_icg/ENA  from  tr0_req_valid
  143.2  u_rsp_xbar.entry_valid[26]$_DFF_P_  from  tr1_rsp_ready
  143.6  u_rsp_xbar.entry_valid[15]$_DFF_P_  from  tr1_rsp_ready
  143.6  u_rsp_xbar.entry_valid[9]$_DFF_P_  from  tr1_rsp_ready
  143.6  u_rsp_xbar.g_port[2].u_gate.u_icg/ENA  from  tr2_rsp_ready
  144.0  u_rsp_xbar.entry_valid[25]$_DFF_P_  from  tr1_rsp_ready
  144.6  u_rsp_xbar.entry_valid[10]$_DFF_P_  from  tr1_rsp_ready
  144.9  u_rsp_xbar.entry_valid[31]$_DFF_P_  from  tr1_rsp_ready
  145.4  u_rsp_xbar.g_port[1].u_gate.u_icg/ENA  from  tr1_rsp_ready
  145.7  u_rsp_xbar.entry_valid[17]$_DFF_P_  from  tr1_rsp_ready

iotlb_top, func, TT, hold::

  15.6  g_port[2].u_port_in.skid_data[34]$_DFF_P_  from  tr2_req_data[34]
  16.1  g_port[2].u_port_in.skid_data[21]$_DFF_P_  from  tr2_req_data[21]
  16.2  g_port[1].u_port_in.skid_data[1]$_DFF_P_  from  tr1_req_data[1]
  16.8  g_port[1].u_port_in.stage_data[70]$_DFF_P_  from  tr1_req_data[70]
  16.9  u_ctx.g_entry[8].id_q[0]$_DFF_P_/SI  from  g_port[0].u_port_in.stage_data[57]$_DFF_P_
  17.1  u_ptw_if.g_entry[14].data_q[44]$_DFF_P_/SI  from  u_ptw_if.fill_q[51]$_DFF_P_
  17.3  u_rsp_xbar.g_port[2].data_q[59]$_DFF_P_/SI  from  u_regs.delivered_tag[20]$_DFF_P_
  17.3  g_port[3].u_port_in.skid_data[1]$_DFF_P_  from  tr3_req_data[1]
  17.4  u_rsp_xbar.g_port[3].data_q[42]$_DFF_P_/SI  from  u_rsp_xbar.g_port[1].data_q[31]$_DFF_P_
  17.4  g_port[3].u_port_in.skid_data[70]$_DFF_P_  from  tr3_req_data[70]

iotlb_top, func, FF, setup::

  192.5  g_port[0].u_port_in.u_stage_gate.u_icg/ENA  from  tr0_req_valid
  201.0  u_rsp_xbar.entry_valid[26]$_DFF_P_  from  tr1_rsp_ready
  201.4  u_rsp_xbar.entry_valid[15]$_DFF_P_  from  tr1_rsp_ready
  201.6  u_rsp_xbar.entry_valid[9]$_DFF_P_  from  tr1_rsp_ready
  201.9  u_rsp_xbar.g_port[1].u_gate.u_icg/ENA  from  tr1_rsp_ready
  202.3  u_rsp_xbar.entry_valid[25]$_DFF_P_  from  tr1_rsp_ready
  202.4  u_rsp_xbar.entry_valid[10]$_DFF_P_  from  tr1_rsp_ready
  202.5  u_rsp_xbar.entry_valid[31]$_DFF_P_  from  tr1_rsp_ready
  203.8  u_rsp_xbar.entry_valid[30]$_DFF_P_  from  tr1_rsp_ready
  203.8  u_rsp_xbar.entry_valid[13]$_DFF_P_  from  tr1_rsp_ready

iotlb_top, func, FF, hold::

  8.1  u_ctx.g_entry[8].id_q[0]$_DFF_P_/SI  from  g_port[0].u_port_in.stage_data[57]$_DFF_P_
  8.8  u_inv.command[17]$_DFF_P_/SI  from  u_ctx.id_flushing[18]$_DFF_P_
  9.0  u_rsp_xbar.g_port[1].data_q[37]$_DFF_P_/SI  from  u_rsp_xbar.g_port[0].data_q[18]$_DFF_P_
  9.0  u_rsp_xbar.g_port[1].data_q[0]$_DFF_P_/SI  from  g_port[0].u_port_in.stage_data[5]$_DFF_P_
  9.3  g_port[1].u_port_in.stage_data[0]$_DFF_P_  from  tr1_req_data[0]
  9.3  g_port[1].u_port_in.stage_data[1]$_DFF_P_  from  tr1_req_data[1]
  9.5  g_port[1].u_port_in.stage_data[2]$_DFF_P_  from  tr1_req_data[2]
  9.6  g_port[1].u_port_in.stage_data[26]$_DFF_P_  from  tr1_req_data[26]
  9.6  u_inv.command[33]$_DFF_P_/SI  from  u_req_xbar.g_entry[0].slice_q[2]$_DFFE_PP_
  9.7  g_port[0].u_port_in.stage_data[1]$_DFF_P_  from  tr0_req_data[1]

iotlb_top, shift, SS, setup::

  267.2  u_regs.log_tag[8]$_DFFE_PP_  from  u_apb.u_cdc.request_address[8]$_DFFE_PP_
  272.1  u_regs.log_tag[10]$_DFFE_PP_  from  u_apb.u_cdc.request_address[8]$_DFFE_PP_
  274.8  u_regs.log_tag[11]$_DFFE_PP_  from  u_apb.u_cdc.request_address[8]$_DFFE_PP_
  275.1  u_regs.log_tag[4]$_DFFE_PP_  from  u_apb.u_cdc.request_address[8]$_DFFE_PP_
  276.0  u_regs.log_tag[9]$_DFFE_PP_  from  u_apb.u_cdc.request_address[8]$_DFFE_PP_
  277.2  u_regs.log_tag[6]$_DFFE_PP_  from  u_apb.u_cdc.request_address[8]$_DFFE_PP_
  280.0  u_regs.log_tag[0]$_DFFE_PP_  from  u_apb.u_cdc.request_address[8]$_DFFE_PP_
  280.2  u_regs.log_tag[5]$_DFFE_PP_  from  u_apb.u_cdc.request_address[8]$_DFFE_PP_
  280.6  u_regs.log_tag[1]$_DFFE_PP_  from  u_apb.u_cdc.request_address[8]$_DFFE_PP_
  280.6  u_regs.log_port[0]$_DFFE_PP_  from  u_apb.u_cdc.request_address[8]$_DFFE_PP_

iotlb_top, shift, SS, hold::

  19.7  g_port[2].u_port_in.skid_data[34]$_DFF_P_  from  tr2_req_data[34]
  19.7  g_port[2].u_port_in.skid_data[21]$_DFF_P_  from  tr2_req_data[21]
  21.9  g_port[2].u_port_in.skid_data[36]$_DFF_P_  from  tr2_req_data[36]
  22.6  g_port[0].u_port_in.skid_data[45]$_DFF_P_  from  tr0_req_data[45]
  22.8  g_port[1].u_port_in.stage_data[70]$_DFF_P_  from  tr1_req_data[70]
  22.9  u_inv.command[58]$_DFF_P_/SI  from  ctx_rst_n$_DFF_P_
  23.6  u_rsp_xbar.g_port[2].data_q[59]$_DFF_P_/SI  from  u_regs.delivered_tag[20]$_DFF_P_
  24.2  g_port[0].u_port_in.accepted$_DFF_P_  from  tr0_req_valid
  25.1  g_port[2].u_port_in.stage_data[42]$_DFF_P_  from  tr2_req_data[42]
  25.4  g_port[1].u_port_in.stage_data[67]$_DFF_P_  from  tr1_req_data[67]

iotlb_top, shift, TT, setup::

  486.7  u_regs.log_tag[8]$_DFFE_PP_  from  u_apb.u_cdc.request_address[8]$_DFFE_PP_
  490.0  u_regs.log_tag[10]$_DFFE_PP_  from  u_apb.u_cdc.request_address[8]$_DFFE_PP_
  490.1  u_regs.log_tag[11]$_DFFE_PP_  from  u_apb.u_cdc.request_address[8]$_DFFE_PP_
  492.8  u_regs.log_tag[4]$_DFFE_PP_  from  u_apb.u_cdc.request_address[8]$_DFFE_PP_
  492.8  u_regs.log_tag[9]$_DFFE_PP_  from  u_apb.u_cdc.request_address[8]$_DFFE_PP_
  494.3  u_regs.log_tag[6]$_DFFE_PP_  from  u_apb.u_cdc.request_address[8]$_DFFE_PP_
  496.2  u_regs.log_tag[0]$_DFFE_PP_  from  u_apb.u_cdc.request_address[8]$_DFFE_PP_
  496.5  u_regs.log_tag[1]$_DFFE_PP_  from  u_apb.u_cdc.request_address[8]$_DFFE_PP_
  498.4  u_regs.log_tag[5]$_DFFE_PP_  from  u_apb.u_cdc.request_address[8]$_DFFE_PP_
  499.2  u_regs.log_tag[7]$_DFFE_PP_  from  u_apb.u_cdc.request_address[8]$_DFFE_PP_

iotlb_top, shift, TT, hold::

  15.6  g_port[2].u_port_in.skid_data[34]$_DFF_P_  from  tr2_req_data[34]
  16.1  g_port[2].u_port_in.skid_data[21]$_DFF_P_  from  tr2_req_data[21]
  16.2  g_port[1].u_port_in.skid_data[1]$_DFF_P_  from  tr1_req_data[1]
  16.8  g_port[1].u_port_in.stage_data[70]$_DFF_P_  from  tr1_req_data[70]
  16.9  u_ctx.g_entry[8].id_q[0]$_DFF_P_/SI  from  g_port[0].u_port_in.stage_data[57]$_DFF_P_
  17.1  u_ptw_if.g_entry[14].data_q[44]$_DFF_P_/SI  from  u_ptw_if.fill_q[51]$_DFF_P_
  17.3  u_rsp_xbar.g_port[2].data_q[59]$_DFF_P_/SI  from  u_regs.delivered_tag[20]$_DFF_P_
  17.3  g_port[3].u_port_in.skid_data[1]$_DFF_P_  from  tr3_req_data[1]
  17.4  u_rsp_xbar.g_port[3].data_q[42]$_DFF_P_/SI  from  u_rsp_xbar.g_port[1].data_q[31]$_DFF_P_
  17.4  g_port[3].u_port_in.skid_data[70]$_DFF_P_  from  tr3_req_data[70]

iotlb_top, shift, FF, setup::

  608.9  u_regs.log_tag[8]$_DFFE_PP_  from  u_apb.u_cdc.request_address[8]$_DFFE_PP_
  611.1  u_regs.log_tag[10]$_DFFE_PP_  from  u_apb.u_cdc.request_address[8]$_DFFE_PP_
  612.2  u_regs.log_tag[11]$_DFFE_PP_  from  u_apb.u_cdc.request_address[8]$_DFFE_PP_
  613.0  u_regs.log_tag[9]$_DFFE_PP_  from  u_apb.u_cdc.request_address[8]$_DFFE_PP_
  613.3  u_regs.log_tag[4]$_DFFE_PP_  from  u_apb.u_cdc.request_address[8]$_DFFE_PP_
  614.4  u_regs.log_tag[6]$_DFFE_PP_  from  u_apb.u_cdc.request_address[8]$_DFFE_PP_
  615.6  u_regs.log_tag[0]$_DFFE_PP_  from  u_apb.u_cdc.request_address[8]$_DFFE_PP_
  616.0  u_regs.log_tag[1]$_DFFE_PP_  from  u_apb.u_cdc.request_address[8]$_DFFE_PP_
  617.6  u_regs.log_tag[2]$_DFFE_PP_  from  u_apb.u_cdc.request_address[8]$_DFFE_PP_
  617.9  u_regs.log_tag[7]$_DFFE_PP_  from  u_apb.u_cdc.request_address[8]$_DFFE_PP_

iotlb_top, shift, FF, hold::

  8.1  u_ctx.g_entry[8].id_q[0]$_DFF_P_/SI  from  g_port[0].u_port_in.stage_data[57]$_DFF_P_
  8.8  u_inv.command[17]$_DFF_P_/SI  from  u_ctx.id_flushing[18]$_DFF_P_
  9.0  u_rsp_xbar.g_port[1].data_q[37]$_DFF_P_/SI  from  u_rsp_xbar.g_port[0].data_q[18]$_DFF_P_
  9.0  u_rsp_xbar.g_port[1].data_q[0]$_DFF_P_/SI  from  g_port[0].u_port_in.stage_data[5]$_DFF_P_
  9.3  g_port[1].u_port_in.stage_data[0]$_DFF_P_  from  tr1_req_data[0]
  9.3  g_port[1].u_port_in.stage_data[1]$_DFF_P_  from  tr1_req_data[1]
  9.5  g_port[1].u_port_in.stage_data[2]$_DFF_P_  from  tr1_req_data[2]
  9.6  g_port[1].u_port_in.stage_data[26]$_DFF_P_  from  tr1_req_data[26]
  9.6  u_inv.command[33]$_DFF_P_/SI  from  u_req_xbar.g_entry[0].slice_q[2]$_DFFE_PP_
  9.7  g_port[0].u_port_in.stage_data[1]$_DFF_P_  from  tr0_req_data[1]


What was not run
----------------

* No dynamic IR drop, and no electromigration limit, because the kit's technology LEF carries no
  current-density limits.
* Sign-off's antenna check had nothing to judge, because the kit has no antenna rules.
* The kit has no LVS deck: sign-off traced the GDS's metal and vias to the cells' pins and
  extracted no devices. The SRAM macros stay empty cells in both GDS files.
* The Murphi models (``make model``) are not part of ``make signoff`` or CI and were not run.
* No simulation of the routed netlists with back-annotated delays was run.


Reproducibility
---------------

The two release runs, of commits da22e39 and 188efae, each from a fresh clone with an empty build
folder, gave byte-identical synthesized netlists (``synth.v``) and routed layouts
(``7_eco.def``) at all four levels, the same ``report.json`` figures for every configuration
(all but the simulation's run time), the same own-check figures, the same hand-off reading, and
byte-identical worst-path and spine-budget reports of the 1 GHz grade.

Before the first release run, the project's own build had given the 1 GHz slice 15,182
synthesized cells where both clean builds gave 15,171, from inputs whose recorded sums were the
same. Synthesis of the slice in a third clone with 2, 4 and 8 threads gave the clean netlist
byte for byte each time, so the thread count is not the cause, and the slice constraints of
commit fee0667 (before the derived budgets) gave 15,190 cells, so that older file is not it
either. The main build's netlist was written at 13:43, one minute before the derived budgets
were committed; a constraint file that changed while that synthesis read it, and was then
written back, would explain it, but this was not shown. The release figures come from the clean
builds alone.

First release run, commit da22e39
---------------------------------


``make signoff SIGNOFF_FLAGS=--record`` was run at 14:09 in a fresh clone of commit da22e39 with
an empty build folder. It rebuilt both levels of both grades from the RTL to GDS, side by side,
and ran the sign-off command in full on each of the four configurations and then the project's
own checks of each grade. A first start of the same run, at commit 8ba9041, was stopped after
30 s, before any stage, to give the top configurations twice the tools' time, since the two top
runs were to share the machine.

The slices' flows and sign-off took 32 minutes for both grades together, and the tops' flows
and sign-off 2 hours 14 minutes, of which DRC took 7,280 s at the 900 MHz top and 7,285 s at the
1 GHz top. Two CI trials and the 1 GHz grade's ``make worst-paths`` ran beside them, and
``make -j2 handoff`` ran beside the tops' DRC.

Before the own checks began, the clone was moved forward to commit 5662497, which makes the own
checks find each grade's sign-off folders (their names had been expanded before the make files
that set them were read, so every check that reads a sign-off folder would have failed). The
commits in between change records, documents, CI and report scripts, and none changes the RTL,
the constraints, the layout stages or what sign-off reads. The clone was moved again to commit
f424a48 while the own checks ran, after the 1 GHz grade's netlist reset check had failed (see
below).


Its four verdicts were the same as above, except that the clone had no lock folder beside it,
so sign-off's lock check had nothing to compare and was N/A (27 and 28 checks passed). Its
hand-off ran at commit 5662497 (990 s) and its hand-off reading at commit f424a48 (1,125 s), with
the same figures as above.

The 1 GHz grade passed every check but one: ``check-reset-xstate-netlist`` failed, because its
gate-level run found no module for ``ICGx1_ASAP7_75t_L``, the LVT clock gate that the change
stage had put into the 1 GHz top. The kit ships RVT cell models alone, which the project copies
for each flavour, and the project models the clock gate cell itself, for RVT only. Commit
f424a48 models the other flavours from it. The check was then run again in the same clone on
the same netlists and passed (``check_reset_xstate: PASS no control output unknown after reset``,
0 unknown outputs). The idle-power and scan-shift checks, which run the same netlists, came
after the fix in the same run and passed. ``make signoff`` therefore ended with exit status 2
after 13,075 s (3 hours 38 minutes), on that one check::

  1ghz: own-checks: FAIL check-reset-xstate-netlist
  900mhz: own-checks: PASS
