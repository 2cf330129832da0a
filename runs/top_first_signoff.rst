Top first full sign-off
=======================

The routed top was signed off in full with ``signoff run signoff/iotlb_top.toml -j 8``. The layout is
the one that ``make top-route top-views`` built on the slice's routed views at its 1.6:1 outline
(165.888 x 103.680 um), so the die is 693.648 x 263.520 um. The run took 112 minutes, of which the
DRC deck took most, and ended with ``SIGNOFF FAIL``::

  SIGNOFF FAIL iotlb_top (not signed off): 22 passed; failed: design, bench, mutants, slack,
  electrical, exceptions, levels, record; not applicable: frozen, antenna, rebuilt, faults

Results
-------

==================================  ====================================================
Figure                              Value
==================================  ====================================================
Setup slack, func SS / TT / FF      +3.1 / +164.9 / +248.7 ps
Hold slack, func SS / TT / FF       +32.4 / +20.5 / +12.1 ps
Hold slack, shift SS / TT / FF      -69.7 / -59.1 / -49.7 ps
Mean clock arrival, clk SS          444 ps
Skew of the top's own registers     26.6 ps
Port skew                           14.3 ps
Clock slew                          50.6 ps (limit 60 ps)
Router violations                   0
DRC                                 0 judged, 303,747 stock markers, 378 of 1,890 windows
LVS                                 7 of 7 items (metal and vias traced to the pins)
Static IR drop                      0.49% (3.46 mV), against the top's 2%
Power on the workload               10.8 mW (slices counted by their Liberty alone)
Cells after synthesis               27,812 (cells of the slices not counted)
==================================  ====================================================

Structure, crossings, equivalence, the RTL check, gate-level simulation, coverage (99.9% of lines,
99.5% of branches), placement, grid, routing, parasitics, corners, clocks, sdc, constrained, power,
ir, lvs, drc and the two goals (hit latency 7 cycles, 3,426 lookups per 1,000 cycles) passed.

Failures
--------

Shift-mode hold. The flow repairs hold in the functional mode alone, where the func SDC had cut
every path from ``scan_in``. Two kinds of path were left short::

  fail removal/shift/SS: -0.06968 ns (at least 0), apb_presetn to u_apb_reset.first_stage$_DFF_PN0_/RESETN
  fail hold/shift/SS: -0.034523 ns (at least 0), scan_in[19] to u_apb.u_cdc.request_address[8]$_DFFE_PP_/SI;
  25 of 16196 endpoints miss, by 0.4629 ns in all

The second kind also holds the scan inputs of slices 0 and 4, whose pins wait about 400 ps for the
slice's internal clock. The func SDC now cuts only setup from ``scan_in``, so the functional hold
repair pads these paths, and the shift SDC holds both resets inactive by case analysis, as the tester
does through a shift.

Electrical. The ``scan_en`` tree broke the SE pins' slew limit, and 26 input ports reached logic or a
slice pin with no buffer::

  fail slew/func/SS: 120 pins over; worst u_rsp_xbar.g_entry[30].word_q[49]$_DFF_P_/SE 0.3672 ns (at most 0.32)
  fail port_buffers: 26 ports meet logic with no buffer or pad between: apb_presetn, scan_in[19],
  scan_in[20], scan_in[21], scan_in[22] and 21 more

While case analysis holds ``scan_en`` low, the timer gives its nets no slew, so no repair saw the
first fault. The global-route stage now lifts the case around ``repair_design`` (with a 20% slew
margin) and gives every input port that still meets logic directly a buffer of its own.

Exceptions. The second clock-crossing bound in the shift SDC had no comment of its own, and the
false path from ``apb_presetn`` to ``apb_pready`` matched no path. Each crossing direction now has
its own comment, and the false path is gone.

The other failures are not the layout's. ``design`` wanted ``iotlb_slice`` among the macros of
``design.json``, which now lists it. ``bench`` passed every test but failed on two rows of
``tb/pending`` under which nothing fails any more. ``mutants`` caught 20 of 30 mutants (66.7%,
against 85%) and 13 of 20 in control logic (65%, against 70%), and most survivors are in the slice's
RTL. ``levels`` found no slice run on the slice GDS inside the top, because the slice's own full run
judged the GDS before its outline moved. ``record`` found no row for the top in
``runs/signoff.csv``.

After the fixes
---------------

The top was built again with the fixed SDCs and flow, and checked with ``--only`` on the timing,
electrical, layout and logic groups. That check read the functional setup 23 ps worse than the flow
on the paths from ``trN_rsp_ready`` into ``u_rsp_xbar.credit_owed`` (-23.3 ps at SS, 23 ends, while
the flow read +1.6 ps), so routed repair now keeps 25 ps of setup in hand
(``routed_setup_margin``), and the layout was built and checked once more. The ``[[crossing]]``
entry for the resets in shift mode was dropped, since they are now constant there.

=====================================  ==============  ==============
Figure (sign-off timing)               First run       Fixed layout
=====================================  ==============  ==============
Setup slack, func SS / TT / FF         +3.1 / +164.9   +34.7 / +183.8
                                       / +248.7 ps     / +264.2 ps
Hold slack, func SS / TT / FF          +32.4 / +20.5   +22.7 / +15.2
                                       / +12.1 ps      / +10.0 ps
Hold slack, shift SS / TT / FF         -69.7 / -59.1   +22.7 / +15.2
                                       / -49.7 ps      / +10.0 ps
Pins over their slew limit, SS         120             0
Input ports without a buffer           26              0
Flow setup / hold slack, SS            +1.2 / +12.2    +30.3 / +10.1
Flat skew estimate, SS / FF (flow)     83 / 40 ps      96 / 41 ps
=====================================  ==============  ==============

Structure, design, equivalence, crossings, placement, grid, macros, routing, parasitics, corners,
clocks (latency 453 ps, skew 41.0 ps of the top's own registers, clock slew 34.9 ps), sdc and
constrained passed on the fixed layout. Slack, electrical and exceptions failed only on the pending
rows that the fixes had emptied, and those rows are gone. Levels is open, because the slice's own
whole run on the same GDS says FAIL. DRC, LVS, power, IR drop, the bench, gate-level simulation, coverage and mutants were not
run again on it. The flat measurement of skew and insertion across the whole block, the flat
timing with every slice copy and the scan shift simulation have not been run yet. Every figure
rests on the SRAM's typical-only view and the slice's Liberty model, so all are estimates.
