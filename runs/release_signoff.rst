Sign-off from a clean checkout
==============================

``make signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of commit 5a9b3ef with an empty
build folder. It rebuilt both levels from the RTL to GDS, ran the sign-off command in full on the
slice and then on the top in both modes, and ran every project check. It took about 3.5 hours,
most of it in the top's DRC, IR and mutant steps. The recording run wrote ``runs/signoff.csv``.

::

  SIGNOFF PASS iotlb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  FAIL  ir           0 of 2 items passed, 2531 s
          fail drop/VDD: 2.7426 % (at most 2), 19.2 mV at g_slice[7].u_slice (610.704, 52.023)
          fail drop/VSS: 2.714 % (at most 2), 19 mV at g_slice[0].u_slice (82.944, 211.113)
  SIGNOFF FAIL iotlb_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record
  own-checks: FAIL check-ir-sum

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Slice
     - Top
   * - Setup slack, worst mode and corner
     - +110.8 ps
     - +19.4 ps
   * - Hold slack, worst mode and corner
     - +7.8 ps
     - +12.5 ps
   * - Flat setup / hold (``check-flat-timing``)
     - 
     - +19.4 ps (func SS) / +9.7 ps (FF, inside a slice)
   * - Core clock skew / insertion, flat (``check-clock-tree``)
     - 
     - 65.7 ps / 519.0 ps (SS), 44.2 / 317.0 ps (FF)
   * - Static drop, full-load window
     - 0.56% (estimate)
     - 2.74% (estimate), limit 2%
   * - Power, full-load window
     - 23.1 mW (estimate)
     - 197.3 mW with eight slices (estimate)
   * - Idle standard-cell power (``check-idle-power``)
     - 
     - 14.5% of full load (32.6 mW full, 4.7 mW idle)
   * - Mutants, general / control
     - 26 of 30 / 17 of 20
     - 26 of 30 / 19 of 20
   * - Coverage, lines / branches
     - 100% / 100%
     - 99.9% / 99.5%
   * - DRC, LVS, routing
     - clean
     - clean
   * - Utilization / channels / SLVT
     - 52.76%
     - 10.03 um / 0% SLVT

The scan-shift check passed on all 116 chains, the four-state reset check on the RTL and on
both netlists, and the flat hold that an earlier top missed on scan-in paths is now met
(+9.7 ps at FF in both modes; the worst path is inside a slice, 0.7 ps below the slice's own run).

Supply drop
-----------

Sign-off now takes power over the workload's full-load window and counts each slice copy with
its own run's 23.1 mW, so the top carries 185 mW through its upper grid. The top's M8 and M9
straps are 2 um wide, the widest that the layers allow, with one strap a rail every 50 um, and
sign-off reads those layers at 0.401 ohm a square. A drop estimate in the timer on the same
layout, with sign-off's sheet and via resistances and the same slice power, gave 19.3 mV, as
sign-off did. The same estimate with a strap of each rail every 10 um on M8 and M9 (one of them
under every bump) gave 9.5 mV (1.36%), which with the slice's 0.56% is within the 3% per rail.
That grid has not been built into the flow or signed off yet.

Not run
-------

The flow's own drop estimate in the placement stage reads M8 and M9 at the extraction rules'
values and reported 14.4 mV; it is not a sign-off figure. DRC covered the windows that the
deck drew, as sign-off notes.
