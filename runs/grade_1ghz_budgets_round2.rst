1 GHz grade: second round of the slice budgets
==============================================

The 1 GHz slice budgets of release 1.2 were derived from the top of closure step 5
(``runs/grade_1ghz_closure.rst``). The top was then laid out again on the slice that those budgets
produced, and on the release's top the top's part of ``req_valid`` is 0.1 ps over its budget and
that of ``flush_done`` 41 ps over (``runs/release_1.2.rst``, Spine timing against the slice
budgets). This record derives the budgets a second time and judges them in two steps: on the
released layouts, and in a trial build of the 1 GHz grade. The release keeps the first round;
nothing here is signed off.

Derivation
----------

The same rule as the first round, on ``make GRADE=1ghz spine-budgets`` of the release run of
commit 188efae (sign-off's layout and extraction of the 1 GHz top at SS): the top's part of each
group plus 5%, rounded up to 10 ps.

=============  ============  ============  ============
Group          Top's part    Round 1       Round 2
=============  ============  ============  ============
``req_valid``  560.1 ps      560 ps        590 ps
``req_data``   770.9 ps      820 ps        810 ps
levels         365.5 ps      380 ps        390 ps
words          624.9 ps      700 ps        660 ps
responses      694.8 ps      740 ps        730 ps
other outputs  620.7 ps      580 ps        660 ps
=============  ============  ============  ============

Judged on the released layouts
------------------------------

``make GRADE=1ghz budget-groups BUDGET_TRY="req_valid=590 req_data=810 levels=390 words=660
rsp=730 outputs=660"`` timed the release run's 1 GHz slice at SS with the second round in place of
its own budgets. Every group keeps positive slack, the least +6.5 ps at ``req_valid`` into the
root clock gate's enable (+36.5 ps with the first round); the table is in ``runs/release_1.2.rst``.
The release's top lies inside each second-round budget by construction. So on the released
layouts the second round bounds both levels.

Trial build
-----------

The six values were written into both 1 GHz slice constraint files
(``constraints/iotlb_slice_1ghz.func.sdc`` and ``.shift.sdc``, the ``-max`` of each group), in a
separate clone of commit 2f2f04f with a build folder of its own, and ``make GRADE=1ghz top-eco``
built the 1 GHz slice and top from synthesis to the change stage (10 minutes; no sign-off run).
The edited files are not committed.

=====================================  ==================  ==================
Change stage, SS setup / FF hold       Release (round 1)   Trial (round 2)
=====================================  ==================  ==================
Slice synthesized cells                15,171              15,115
Slice after routing                    +10.4 / +5.9 ps     +3.7 / +7.8 ps
Slice after the change stage           +14.0 / +10.1 ps    +15.7 / +10.1 ps
Top after routing                      +18.2 / +0.9 ps     -6.2 / +3.5 ps
Top after the change stage             +27.7 / +8.1 ps     +23.3 / +9.1 ps
Clock gates swapped to LVT at the top  2                   6
=====================================  ==================  ==================

Both levels met setup and hold at the change stage. The top came out of routing 6.2 ps short and
the change stage closed it, with four more LVT clock gates than in the release; it ended 1.7 ps
short of its 25 ps setup aim and 0.9 ps short of its 10 ps hold aim, which it reported.

``make GRADE=1ghz spine-budgets SPINE_FLOW=1`` on the trial's top (its change-stage database and
extraction, not sign-off's) gave the top's part of each group inside the second round:

=============  ============  ============
Group          Top's part    Round 2
=============  ============  ============
``req_valid``  529.5 ps      590 ps
``req_data``   714.1 ps      810 ps
levels         359.3 ps      390 ps
words          592.9 ps      660 ps
responses      702.6 ps      730 ps
other outputs  619.9 ps      660 ps
=============  ============  ============

The worst other output is now ``walk_data`` (619.9 ps); ``flush_done`` fell from 620.7 to
546.5 ps.

Conclusion
----------

The second round holds on the layouts it came from, and a build with it closes both levels at
the change stage with the top's parts inside every budget, so the derivation has settled. It
has not been signed off: adopting it needs the two constraint files changed and the 1 GHz grade
built and signed off again (about 3 hours 15 minutes beside the 900 MHz grade). Until then the
first round stays in the constraints, and the README lists the item as open.
