1 GHz grade: release 1.1 timed at 1.0 ns
========================================

Before any new layout, the routed layouts of release 1.1 were timed with the 1 GHz constraints
(``constraints/*_1ghz.*.sdc``) as first written, whose slice budgets were still those of the
900 MHz grade. The sign-off folders of the release 1.1 run of commit 9621a82 gave
the layouts, netlists and OpenROAD extractions, and the top was timed on the slice views of the
same run. The sessions were::

  make GRADE=1ghz worst-paths WORST_SIGNOFF=<release 1.1>/signoff WORST_SUFFIX= SLICE_VIEW_DIR=<release 1.1 slice views>
  make GRADE=1ghz check-flat-timing SLICE_SIGNOFF_OUT=... TOP_SIGNOFF_OUT=...
  make GRADE=1ghz failing-ends spine-budgets (same folders)

The derates act on path and clock delays, which do not move with the period, so every path lost
the full 111 ps. Hold and the shift mode do not depend on the core period and stayed as they were.

==============  ==============  ============  ============  ============  ============
Level           Mode            Setup SS      Setup FF      Hold SS       Hold FF
==============  ==============  ============  ============  ============  ============
slice           func            -1.9 ps       +263.5 ps     +14.2 ps      +10.2 ps
slice           shift           +5,119.7 ps   +5,311.3 ps   +14.2 ps      +10.2 ps
top             func            -67.7 ps      +153.5 ps     +18.8 ps      +10.1 ps
top             shift           +187.7 ps     +584.0 ps     +18.8 ps      +10.1 ps
flat            func            -72.5 ps      +157.8 ps     +18.8 ps      +6.2 ps
flat            shift           +187.7 ps     +584.0 ps     +18.8 ps      +10.1 ps
==============  ==============  ============  ============  ============  ============

At TT the slice kept +185.5 ps and the top +77.8 ps. Flat setup at SS had a total negative slack of
-3,245 ps.

Failing ends by cause
---------------------

``scripts/report_failing_ends.tcl`` lists every failing setup end at SS in the functional mode and
sorts it by the first rule that fits: a port at either end is a port budget miss, a path from an
SRAM is an SRAM access, a capture register clocked over 20 ps before the launching one where zero
skew would close the path is a clock tree miss, a path that spends 40% or more of its delay
reaching input pins is a spine wire miss, and the rest is logic depth. No other mode or corner
failed.

==============  =======  ============  ==========  ============  ==========  ============
Part            Ends     Port budget   Spine wire  Logic depth   Clock tree  SRAM access
==============  =======  ============  ==========  ============  ==========  ============
slice           5        0             0           5             0           0
top             98       67            2           25            4           0
flat            137      77            0           51            9           0
==============  =======  ============  ==========  ============  ==========  ============

* Port budget. Every one starts at a response ready, ``trN_rsp_ready``, which arrives 555 ps after
  the mean register clock and runs into the response crossbar's credit count (``credit_owed``,
  ``slice_rsp_credit``, 32 ends), its landing-entry valid bits and delivery numbers (10), its output
  clock gates (3), and the register file's event counts and fault log (22). The worst,
  ``tr1_rsp_ready`` to ``u_regs.hit_count[1]``, missed by 72.5 ps flat. Two things add up on these
  paths. The capture registers sit near the tree's root in the middle of the spine and are clocked
  about 70 ps before the mean register clock that the budget counts from, and the ready passes an
  OR, a four-input count and an add of the owed credits before the register.
* Logic depth. In the slice, the way select from the stage-3 set number into the response PPN
  (``u_pipe.e3_set`` to ``u_pipe.e4_ppn``, four ends, -1.9 ps) and the miss queue's install check
  (``install_entry_q`` to ``install_allowed``, -0.3 ps), the two paths that the plan named. At the
  top, the 32-bit hit, miss and fault accumulators (10 ends, -67.7 ps on ``u_regs.hits[31]``), and
  spine paths into the slice pins ``req_valid``, ``fill_valid``, ``clear_req`` and from
  ``rsp_valid`` into the landing entries' sequence numbers (14 ends), and one into the context
  table's eviction choice. Flat timing counts the slice's
  ends in every copy (40).
* Clock tree. The context table's per-entry PASID clock gates (4 ends, -6.9 ps), whose enables
  come from the port stage and whose gates are clocked about 75 ps before it. Flat timing adds the
  slices' root clock gates (5 ends, -51.0 ps from ``u_req_xbar.g_entry[7].slice_q[2]``), which are
  clocked about 230 ps before the registers that send their enables.
* Spine wire. ``u_ctx.flush_mask[27]`` into the flush-mask pins of slices 0 and 4, 104 ps of its
  243 ps in wire.
* SRAM access. None: the SRAM's clock-to-output feeds the tag compare, which keeps over 100 ps.

A first reading of the top counted 349 ends. It had read the constraints before marking the tree
as built, so the port budgets counted from an ideal clock and every output port failed. The
script now marks the tree first, as sign-off does.

Spine timing at the slice pins
------------------------------

``scripts/report_spine_budgets.tcl`` measures, on the routed top at SS with the 1 GHz constraints,
how long after the mean register clock the top delivers each slice input, and how long before the
next edge it needs each slice output, its setup included and the uncertainty left out. These are
the top's part of each slice budget.

==============================================  ==============  ==================
Slice pins                                      Top's part      Slice budget, 1.1
==============================================  ==============  ==================
``req_valid``                                   555 ps          450 ps
``req_data``                                    813 ps          450 ps
``rsp_credit``, ``walk_credit``, ``clear_req``  257 to 294 ps   200 ps
``fill_valid``, ``range_req``, ``flush_mask``   345 to 410 ps   200 ps
``fill_data``, ``range_ctx``, ``range_size``,   562 to 754 ps   200 ps
``range_vpn``
``req_credit``, ``clear_ack``, ``range_ack``,   467 to 516 ps   300 ps
``inv_done``, ``walk_valid``
``walk_data``, ``flush_done``                   595 to 599 ps   300 ps
``rsp_valid``, ``rsp_data``                     732 to 743 ps   300 ps
==============================================  ==============  ==================

The top delivers every slice input later, and needs every slice output earlier, than the
release 1.1 budgets assume. The block meets its period only because the slice's own part of each
path is far shorter than its budget allows. The slice budgets of the 1 GHz grade are derived again
from these figures (``runs/grade_1ghz_closure.rst``).

What was not run
----------------

Sign-off itself was not run on these layouts at 1.0 ns, nor were the clock tree, power, idle
power and drop checks. Skew and insertion delay do not depend on the period. Power, idle power and
drop do, and they are measured on the 1 GHz grade's own layouts.
