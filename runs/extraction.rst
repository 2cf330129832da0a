Extraction for the flow's timing
================================

The change stage, sign-off and the hand-off reading gave the top's worst
FF hold a few picoseconds apart in the release build of dfb6582. The change
stage stopped at +8.9 ps, sign-off read +6.0 ps, and the hand-off reading gave
+10.1 ps. Each read its own parasitics. The change stage and the hand-off read
the router's extraction, and sign-off reads OpenROAD's.

Cause
-----

The slice's routed layout of that build was extracted both ways with the same
rules file, and the two SPEF files were compared net by net over all
18,103 nets.

============================== ============ ============
Extraction                     Total C (pF) Total R (kΩ)
============================== ============ ============
router (the flow until now)    24.38        6,541
OpenROAD, as sign-off runs it  22.42        6,658
============================== ============ ============

The router gives 8.7% more capacitance, and grounds more of the coupling.
OpenROAD's extraction, run from the flow's DEF with the platform's via
resistances, reproduces sign-off's SPEF exactly.

Both SPEF files were then read into the router's timer with the FF views
alone and the ``func`` constraints.

======== ======================= ====================== =================
Level    Router's SPEF, hold     Sign-off's SPEF, hold  Sign-off, hold
======== ======================= ====================== =================
slice    +10.2 ps                +9.5 ps                +9.5 ps
top      +8.8 ps                 +6.0 ps                +6.0 ps
======== ======================= ====================== =================

With sign-off's parasitics the router's timer gives sign-off's figures, so the
whole gap lies in the extraction.

Fix
---

``extract_for_timing`` in ``flow/kit.tcl`` now writes the stage's DEF and runs
``flow/extract.tcl`` in OpenROAD, then reads the SPEF that it writes. The route
stages, the change stage, the Liberty views and the hand-off SPEF all take
their parasitics this way.

The whole flow was run again at both levels from the new extraction (commit
4f1f8e0, main build).

======================== ======================== ========================
Figure                   Router's extraction      OpenROAD's extraction
======================== ======================== ========================
slice change stage,      +1.0 → +15.4 SS,         +3.1 → +13.9 SS,
hold before → after      +6.0 → +10.2 FF          +6.6 → +10.1 FF
slice sign-off hold      +9.5 ps                  +10.2 ps (slack run)
slice sign-off setup     +109.1 ps                +109.1 ps (slack run)
top sign-off hold        +6.0 ps                  +10.1 ps (slack run)
top sign-off setup       +37.7 ps                 +43.3 ps (slack run)
top cells after the      39,086                   38,818
change stage
top change stage,        FF hold -10.2 → +8.9     FF hold +3.3 → +10.1
before → after
======================== ======================== ========================

Figures in the second column are from the release 1.0 run and its build. A slack
run is ``signoff run signoff/LEVEL.toml --only slack,electrical`` on the new
layout of the level. The change stage now reaches its 10 ps hold margin on the
figures that sign-off reads, and its last reading equals sign-off's to 0.1 ps
at both levels. The top was synthesized and laid out again, because the slice's
views changed, so its setup figure moved as well.
