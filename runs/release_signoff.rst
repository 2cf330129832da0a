Sign-off from a clean checkout
==============================

``make signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of commit fbe548c with an empty
build folder. It rebuilt both levels from the RTL to GDS, ran the sign-off command in full on the
slice and then on the top in both modes, and ran every project check. It took about 3 hours,
most of it in the top's DRC (112 minutes over 378 windows), IR and mutant steps. The recording
run wrote ``runs/signoff.csv``.

::

  SIGNOFF PASS iotlb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  PASS  ir           2 of 2 items passed, 2496 s
  PASS  drc          3 of 3 items passed, 6699 s
  SIGNOFF PASS iotlb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  check_ir_sum: VDD       0.562    1.318    1.880    3.000
  check_ir_sum: VSS       0.435    1.264    1.699    3.000
  own-checks: PASS

Both levels are signed off. The earlier run of commit 5a9b3ef failed only the top's ``ir`` check
(2.74% on VDD against 2%); the change between the two runs is the top's M8 and M9 grid, described
below. The RTL is the frozen RTL of commit bf4f327 in both runs, and the slice's figures are the
same to the last digit.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Slice
     - Top, 5a9b3ef
     - Top, fbe548c
   * - Setup slack, worst mode and corner
     - +110.8 ps
     - +19.4 ps
     - +26.8 ps
   * - Hold slack, worst mode and corner
     - +7.8 ps
     - +12.5 ps
     - +12.5 ps
   * - Flat setup / hold (``check-flat-timing``)
     - 
     - +19.4 / +9.7 ps
     - +22.4 ps (func SS) / +9.7 ps (FF, inside a slice)
   * - Core clock skew / insertion, flat (``check-clock-tree``)
     - 
     - 65.7 / 519.0 ps (SS)
     - 66.9 / 500.1 ps (SS), 41.4 / 301.6 ps (FF)
   * - Static drop VDD / VSS, full-load window (estimates)
     - 0.56% / 0.56%
     - 2.74% / 2.71%
     - 1.32% / 1.26% (9.22 / 8.85 mV)
   * - Slice plus top drop (``check-ir-sum``, estimates)
     - 
     - 3.31% / 3.15%
     - 1.88% / 1.70%, limit 3%
   * - Power, full-load window (estimates)
     - 23.1 mW
     - 197.3 mW
     - 196.9 mW with eight slices
   * - Idle standard-cell power (``check-idle-power``)
     - 
     - 14.5%
     - 13.1% (32.2 mW full, 4.2 mW idle)
   * - Top cell area / wire length
     - 
     - 7,946 um2 / 911 mm
     - 7,410 um2 / 890 mm
   * - Mutants, general / control
     - 26 of 30 / 17 of 20
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
   * - Coverage, lines / branches
     - 100% / 100%
     - 99.9% / 99.5%
     - 99.9% / 99.5%
   * - DRC, LVS, routing
     - clean
     - clean
     - clean
   * - Utilization / channels / SLVT
     - 52.76%
     - 10.03 um / 0%
     - 10.03 um / 0%

The scan-shift check passed on all 116 chains at the ``shift`` mode's 100 MHz, the four-state
reset check on the RTL and on both netlists, and the flat hold inside a slice is +9.7 ps at FF in
both modes.

Supply drop
-----------

Sign-off takes power over the workload's full-load window and counts each slice copy with its
own run's 23.1 mW, so the top carries about 185 mW through its upper grid. M9 is thin (sign-off
reads M7 to M9 at 0.401 ohm a square) and 2 um is the widest strap that M8 and M9 allow. With
one strap of each rail every 50 um, under each line of bumps, the drop reached 19.2 mV at the
slices farthest from a bump. The grid now has a strap of each rail every 10 um on M8 and M9,
the ground strap at the bump origin's offset and the power strap 5 um further, so a strap of
the right rail still runs under every pad and the sign-off configuration's power sources are
unchanged. The worst points stay at the same two slices, at 9.22 mV (VDD) and 8.85 mV (VSS).
The change left 40% of M8 and M9 to the grid, which carry no signals, and DRC stayed clean.

The flow's own drop estimate in the placement stage now uses sign-off's sheet and via
resistances for M7 to M9 and the vias from M6 up, with 35 mW assumed for each slice, and reads 0.89% on VDD. It is a
floorplan guide and not a sign-off figure.

Not run
-------

The drop figures rest on the SRAM's Liberty power and the typical-only view, so they are
estimates, as sign-off notes. DRC covered the windows that the deck drew.
