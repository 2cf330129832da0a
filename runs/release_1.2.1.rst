Release 1.2.1 run
=================

``make signoff SIGNOFF_FLAGS=--record`` was run at 13:56 in a fresh clone of commit 7af2f66 with
an empty build folder. It rebuilt both levels of both grades from the RTL to GDS, side by side,
ran the sign-off command in full on each of the four configurations, and then every project
check of each grade. No commit was changed while it ran. It ended with exit status 0 after
7,337 s (2 hours 2 minutes)::

  900mhz: own-checks: PASS
  1ghz: own-checks: PASS

The slices' flows and sign-off took 17 minutes for both grades together, the tops' flows and
views about 6 minutes, and the tops' sign-off 68 minutes, most of it in DRC, which took 4,069 s at
the 900 MHz top and 4,085 s at the 1 GHz top beside the other checks. The own checks of both
grades took 31 minutes.
``make -j2 handoff THREADS=2`` and then ``make handoff-read`` ran in the same clone beside the
tops' sign-off.

Two earlier starts of this run were stopped. A start at commit d702e6f was stopped during the
slices' sign-off, because the RTL of the release was not yet committed. The release run of
commit c2fea61, with the first mend of the APB reset race, was stopped once sign-off's
``crossings`` check had failed both tops (``runs/apb_reset_race.rst``).

Verdicts
--------

::

  SIGNOFF PASS iotlb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS iotlb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS iotlb_slice_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS iotlb_top_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The clone stood where sign-off's lock check finds the locked files, and the check passed in all
four runs (``PASS  lock  3 of 3 items passed``). The ``record`` check wrote the run's main
figures to ``runs/signoff.csv``. The slices' rows came out byte for byte as release 1.2 had
recorded them, and only the tops' rows changed.

Own checks
----------

Every project check of both grades passed in this one run.

==========================================  ===========================  ===========================
Check                                       900 MHz grade                1 GHz grade
==========================================  ===========================  ===========================
``sim`` (12 bench runs, simulator)          12 passed                    12 passed, at 1.0 ns
``check-model-figures``                     7 cycles; 3,426 (3,440)      7 cycles; 3,433 (3,440)
``check-reset-xstate``, RTL and netlists    pass, pass                   pass, pass
``check-apb-reset-race``                    200 of 200 as issued         200 of 200 as issued
``check-vt-share``                          0% SLVT                      0% SLVT
``check-utilization``                       52.63%                       52.77%
``check-channels``                          10.032 um                    10.032 um
``check-flat-timing``, setup SS             +80.6 ps                     +23.5 ps
``check-flat-timing``, hold SS / FF         +13.5 / +9.1 ps              +12.9 / +1.2 ps
``check-clock-tree``, skew SS / FF          83.4 / 48.7 ps               77.4 / 44.3 ps
``check-clock-tree``, insertion SS / FF     530.5 / 317.6 ps             538.3 / 320.7 ps
``check-idle-power``                        13.5% (4.39 of 32.48 mW)     13.8% (5.06 of 36.70 mW)
``check-scan-shift``                        116 chains, longest 381      116 chains, longest 381
``check-ir-sum``, VDD / VSS                 1.880% / 1.698%              2.062% / 1.880%
``check-bump-current``, largest VDD / VSS   12.76 / 12.46 mA             14.10 / 13.78 mA
``check-bump-sources``                      pass                         pass
``check-top-floorplan``, placed and routed  pass, pass                   pass, pass
==========================================  ===========================  ===========================

Flat hold at FF is the thinnest margin in both grades, on input port paths at the 0 ps minimum
delay: ``tr0_rsp_ready`` into ``u_rsp_xbar.entry_valid[9]`` at 900 MHz, and ``ptw_fill_data[3]``
into ``u_ptw_if.fill_q[3]`` at 1 GHz. Chain 19 now holds 57 flops, the APB bridge's new
synchronizer stage among them, and returns its input inverted.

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
Top setup, worst mode and corner           +84.0 ps             +23.6 ps
Top hold, worst mode and corner            +9.9 ps              +9.5 ps
Slice drop, worst rail                     0.56% (3.94 mV)      0.60% (4.24 mV)
Top drop, worst rail                       1.32% (9.22 mV)      1.46% (10.20 mV)
Slice power, full-load window              23.1 mW              25.5 mW
Top power with eight slices                197.2 mW             218.5 mW
Slice cells, synthesized / routed          15,193 / 17,580      15,163 / 17,705
Top's own cells, synthesized / routed      28,550 / 39,097      28,236 / 41,023
Top cell area / wire length                6,491 um2 / 883 mm   6,804 um2 / 886 mm
Coverage, lines / branches, slice / top    100/100, 99.9/99.5   100/100, 99.9/99.5
Mutants, slice / top (control)             27 / 26 of 30        27 / 26 of 30
                                           (17 / 19 of 20)      (17 / 19 of 20)
Hit latency / lookups per 1,000 cycles     7 / 3,426            7 / 3,433
DRC, LVS, routing                          clean                clean
=========================================  ===================  ===================

Against release 1.2, the 900 MHz top's setup rose from +47.2 to +84.0 ps and its hold fell from
+10.1 to +9.9 ps; the 1 GHz top's setup fell from +27.5 to +23.6 ps and its hold rose from +8.1
to +9.5 ps. The change stage ended 0.8 ps (900 MHz) and 0.7 ps (1 GHz) short of its 10 ps hold
margin, which it reported. Flat hold at FF rose from +1.8 to +9.1 ps at 900 MHz and from +0.7 to
+1.2 ps at 1 GHz. The top's flat skew at SS rose from 69.6 to 83.4 ps at 900 MHz, inside the
100 ps target.

Hand-off
--------

``make -j2 handoff THREADS=2`` wrote both grades' sets in 431 s. Each manifest names its grade
and the commit::

  Auckland-IOTLB hand-off views, 900mhz grade
  commit 7af2f66304367702996747ce3c3ca34de4f8a06b
  built from a clean tree

``make handoff-read`` then read both sets in 873 s (``handoff_read: PASS`` for each grade). The
abstracts passed against their Liberty views, and every session of flat timing passed:

=============  =====================  =====================
Mode, corner   900 MHz, setup / hold  1 GHz, setup / hold
=============  =====================  =====================
func SS        +75.4 / +13.5 ps       +23.3 / +12.9 ps
func TT        +223.2 / +12.7 ps      +134.4 / +11.0 ps
func FF        +296.1 / +9.5 ps       +192.9 / +8.5 ps
shift SS       +302.2 / +13.5 ps      +206.6 / +12.9 ps
shift TT       +540.4 / +12.7 ps      +446.1 / +11.0 ps
shift FF       +673.3 / +9.5 ps       +580.8 / +8.5 ps
=============  =====================  =====================

The slices' views carry release 1.2's clock insertion delays, and the tops' new ones stand in
``doc/integration.rst``.

Spine timing against the slice budgets
--------------------------------------

``make GRADE=1ghz spine-budgets`` in the same clone gave the top's part of each slice interface
on the release's 1 GHz top. The budgets come from the top of the closure run
(``runs/grade_1ghz_closure.rst``, step 5), and the top has now been laid out twice since:

============================================  ============  ============  ============
Slice pins                                    Top's part    Budget        Round 2
============================================  ============  ============  ============
``req_valid``                                 578.4 ps      560 ps        590 ps
``req_data``                                  777.5 ps      820 ps        810 ps
levels: worst ``flush_mask``                  399.3 ps      380 ps        390 ps
words: worst ``fill_data``                    666.6 ps      700 ps        660 ps
``rsp_valid``, ``rsp_data``                   698.9 ps      740 ps        730 ps
other outputs: worst ``flush_done``           636.5 ps      580 ps        660 ps
============================================  ============  ============  ============

Three groups exceed the budgets in the constraints (``req_valid`` by 18.4 ps, levels by 19.3 ps
and the other outputs by 56.5 ps), and two exceed the second round that release 1.2 derived
(levels and words). Each level meets its own constraints and flat timing of the whole block
passes at +23.5 ps, so the sums fit. The hand-off's views are those of the routed layouts and
do not depend on the budgets.

Reproducibility
---------------

The routed tops of this run (``7_eco.def``) equal those of the working build made from the same
commit's RTL, byte for byte, in both grades, and the slices gave release 1.2's recorded figures.
The working build was started with one ``make`` per grade at once, without ``make setup``
first, so the two set up the platform copy at the same time; its 1 GHz slice then synthesized to
15,182 cells, the same figure that release 1.2's working build had given. Synthesizing the same
inputs again in that folder gave the clean builds' 15,171 cells, byte for byte, as did three
more runs in other folders while the machine was loaded. So the difference comes from how that
build started, most likely the two platform copies at once, but which file the synthesis read
differently was not shown. ``make signoff`` sets up the platform once, before both grades.

What was not run
----------------

* No dynamic IR drop was run, and no electromigration limit was checked, because the kit's
  technology LEF carries no current-density limits.
* Sign-off found nothing to judge in its antenna check, because the kit has no antenna rules.
* The kit has no LVS deck: sign-off traced the GDS's metal and vias to the cells' pins and
  extracted no devices.
* The Murphi models (``make model``) are not part of ``make signoff`` and were not run.
* No simulation of the routed netlists with back-annotated delays was run.
* ``make worst-paths`` was not run for this release.
* CI was not tried locally on the release commit; it runs on landing.
