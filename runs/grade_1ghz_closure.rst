1 GHz grade: closure
====================

The 1 GHz grade was built from synthesis to the change stage with the 1 GHz constraints
(``make GRADE=1ghz top-eco``, which builds the slice first), and each step below changed one
thing that a report had pointed at. Figures are the flow's own, on OpenROAD's extraction at SS
(setup) and FF (hold), and flat figures come from ``make GRADE=1ghz FAILING_FLOW=1 failing-ends``
on the same databases. Release 1.1 timed at 1.0 ns is the starting point
(``runs/grade_1ghz_baseline.rst``).

Step 1: synthesis and layout at 1.0 ns
--------------------------------------

The same RTL and scripts, with only the constraints changed. Synthesis, given the shorter clock,
built faster logic on both near misses of the slice: the way select and the install check, which
missed by 1.9 and 0.3 ps on release 1.1, now keep over 90 ps. The slice came out at 15,190 cells
(15,201 at 900 MHz) and met the period with margin. The top did not:

===============================  ==============  ==============
Figure                           Slice           Top
===============================  ==============  ==============
Synthesized cells / registers    15,190 / 3,657  28,710 / 7,203
Setup at global route            +47.6 ps        -66.8 ps
Setup after the change stage     +96.2 ps        -49.9 ps
Hold after the change stage, FF  +10.1 ps        +10.1 ps
===============================  ==============  ==============

Every failing end of the top, and of the block flat, started at a response ready: 58.1 ps short
into the response crossbar's owed credits, 51.6 ps into the register file's hit count, 38.6 ps
into its fault log, 16.4 ps into a port's output clock gate, 12.0 ps into the landing entries'
valid bits and 5.3 ps into the delivery numbers. The 32-bit accumulators, which missed by
67.7 ps on release 1.1, closed once synthesis knew the period. A typical path::

  555.0 1060.3 ^ input external delay            (from the mean register clock, 505.3 ps)
   22.2 1082.5 ^ tr0_rsp_ready (in)
   45.9 1128.4 ^ rebuffer1238/Y (BUFx12f_ASAP7_75t_L)
   ...  1431.9 v u_rsp_xbar.credit_owed[0][1]$_DFF_P_/D, nine cells later, through two full adders
  436.0 1436.0   clock network delay at the capture register
  -49.9          slack (VIOLATED)

The capture registers sit near the tree's root and take the clock 69 ps before the mean
arrival that the port budget counts from, and the ready then passes an OR, a four-input count and
an add of the owed credits.

Step 2: skew on purpose in the top's tree
-----------------------------------------

The tree builder was allowed 40 ps of skew on purpose, so that it could clock these registers
later. Within the top's skew limit of 30 ps it kept the whole limit for its own skew and a
routing reserve and moved no register, and the tree and timing came out the same as in step 1.
With the limit raised to 70 ps it found nothing to gain by skew on purpose within 8 ps, but the
looser tree improved setup at global route from -66.8 to -53.3 ps (TNS from -2,377 to
-888 ps). The change stage ended at -42.3 ps with fast hold at -0.1 ps. The settings were taken
back, since a looser tree spends the block's 100 ps of flat skew for little.

Step 3: faster cells on the ready paths
---------------------------------------

The routed top of step 1 was given the SLVT views beside RVT and LVT, with SLVT buffers and
inverters barred, and its setup repaired again. The repair resized 8 cells, changed none to
another threshold, and ended at -44.8 ps (it reported that further steps gained less than they
cost). SLVT was therefore not taken into the flow, and the grade keeps no SLVT cells.

Step 4: the readies end at flops
--------------------------------

Three layout attempts left the ready paths 42 to 50 ps short, so the RTL was changed where the
reports pointed, in both grades:

* The register file registers the delivered responses (valid and ready, status and tag) before
  counting them. A clear or a disabled count still acts at the delivery edge, so the counters
  count the same responses, and a read shows a response one cycle later than before
  (the Auckland-IOTLB interface document, Registers).
* The response crossbar keeps each landing place that leaves on its port's ready as a bit for one
  cycle and adds it to the owed count then. The credit pulse to a slice is the OR of the early
  count and these leavings, so every credit is sent on the same edge as before. The ready reaches
  only an AND and that OR.

Neither change touches the hit path or the credit timing that the reference model counts. All 12
bench runs passed in the simulator with a hit latency of 7 cycles and 3,426 lookups per 1,000
cycles, as before.

===============================  ==============  ==============
Top figure                       Step 1          Step 4
===============================  ==============  ==============
Synthesized cells / registers    28,710 / 7,203  29,127 / 7,299
Setup at global route            -66.8 ps        +16.5 ps
Setup after detailed route       -49.2 ps        +35.1 ps
Setup after the change stage     -49.9 ps        +39.5 ps
Hold after the change stage, FF  +10.1 ps        +10.1 ps
Cells after the change stage     40,174          40,396
===============================  ==============  ==============

Step 5: slice budgets from the top's spine timing
-------------------------------------------------

``make GRADE=1ghz SPINE_FLOW=1 spine-budgets`` measured the top of step 4. The slice budgets of
the grade are the top's part of each path plus 5%, rounded up to 10 ps, grouped by what the pins
feed in the slice (the specification, Slice port budgets):

====================================================  ==========  ==========  ============
Slice pins                                            Top's part  Budget      Before
====================================================  ==========  ==========  ============
``req_valid``                                         528 ps      560 ps      450 ps
``req_data``                                          776 ps      820 ps      450 ps
``rst_n``, ``rsp_credit``, ``walk_credit``,           359 ps      380 ps      200 ps
``fill_valid``, ``clear_req``, ``range_req``,
``flush_mask``
``fill_data``, ``range_ctx``, ``range_vpn``,          662 ps      700 ps      200 ps
``range_size``
``rsp_valid``, ``rsp_data``                           697 ps      740 ps      300 ps
every other output                                    544 ps      580 ps      300 ps
====================================================  ==========  ==========  ============

On the slice of step 1, with the old budgets, the slack at each input showed how much each
interface could take: ``req_valid`` 547 ps and ``flush_mask`` 348 ps, both into the root clock
gate, which is clocked about 230 ps before the registers. The new budgets asked the slice for
14 ps more on ``req_valid`` and 32 ps more on ``flush_mask``. Its layout found them:

===============================  ========  ========
Slice figure                     Step 1    Step 5
===============================  ========  ========
Setup after clock tree           +30.3 ps  +5.1 ps
Setup after detailed route       +98.8 ps  +3.5 ps
Setup after the change stage     +96.2 ps  +11.7 ps
Hold after the change stage, SS  +14.9 ps  +14.3 ps
Hold after the change stage, FF  +10.1 ps  +10.2 ps
Cells after the change stage     17,573    17,563
===============================  ========  ========

The slice's worst ends are now ``req_data`` into the input register at +11.7 ps, the interface
with the longest spine path.

Step 6: the top on the slice of step 5
--------------------------------------

The top was laid out again on the views of the slice of step 5. Its registers now meet a slice
whose registers take the clock later, so the top's mean register clock moved from 454 to 490 ps,
and the port budgets count from there. One end fell short: the enable of port 0's stage clock
gate, which comes from ``tr0_req_valid`` and whose gate takes the clock 160 ps before the mean::

  555.0 1045.2 v input external delay            (from the mean register clock, 490.2 ps)
   20.9 1066.1 v tr0_req_valid (in)
   ...  1242.7 v g_port[0].u_port_in.u_stage_gate.u_icg/ENA, four cells later
  330.7 1330.7   clock network delay at the gate
  -55.8 1239.8   library setup time (ICGx1_ASAP7_75t_R)
   -2.8          slack (VIOLATED)

Repair leaves clock gates alone, because ``ICGx*`` is barred from it, so the change stage now
gives a gate whose enable falls short of the setup margin the LVT cell of its size, whose setup
at SS is about 16 ps shorter and whose footprint is the same (``flow/eco.tcl``). On this top it
swapped that one gate:

=============  ========  ========
Top figure     Before    After
=============  ========  ========
Setup, SS      -2.8 ps   +9.9 ps
Setup TNS, SS  -3.8 ps   0
Hold, FF       +2.4 ps   +10.0 ps
Hold, SS       +16.4 ps  +21.2 ps
Cells          41,886    41,963
=============  ========  ========

``make GRADE=1ghz FAILING_FLOW=1 failing-ends`` then found no failing setup end at SS in the
slice, in the top or in the whole block flat. The 900 MHz grade, laid out again on the changed
RTL with the same scripts, ended its change stage at +46.6 ps setup and +10.0 ps hold at the top
(+43.3 and +10.1 ps in release 1.1). Its setup stays above the margin, so the swap does not act
there.
