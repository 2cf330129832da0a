Change stage on the routed layout
=================================

Both levels now end their layout with ``7_eco``, a stage of its own after detailed routing
(``flow/eco.tcl``, reached through ``flow/iotlb_slice/eco.tcl`` and ``flow/iotlb_top/eco.tcl``).
It reads the routed database with the functional and the shift constraints as two modes, each timed
at SS and FF, extracts the wires and passes them to the timer by ``write_spef`` and ``read_spef``.
It then compares every scene with the margins that sign-off needs: setup at least
``eco_setup_margin`` (10 ps on the slice, 25 ps on the top, where sign-off once read the port paths
into the response credits 25 ps worse than the router), hold at least ``eco_hold_margin`` (5 ps),
and no pin over a slew, load or fanout limit. Where nothing falls short, the stage says so and saves
the routed layout unchanged. Otherwise it repairs only what falls short, keeps every unchanged cell
locked while the new and resized cells are legalized, takes the wires off each net with a new,
moved or resized cell, routes those nets again incrementally, fills the rows, extracts and times
once more, and prints a before-and-after table. Views, GDS, pictures and sign-off read its output.

The routed repair that used to run inside the top's route stage is now this stage's work, made of
OpenROAD's commands alone.

Runs
----

Four builds show each case. Each figure comes from the stage's own table
(``reports/7_eco.table.rpt``), timed on the router's extraction. The last column is the clean build
of the sign-off run of commit 16953ed (``runs/release_signoff.rst``).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Slice, 16953ed
     - Top, 6e61aa4
     - Top, 70d16b9
     - Top, 16953ed
   * - What fell short
     - nothing
     - SS setup +11.6 ps (aim 25)
     - FF hold +2.3 ps (aim 5), both modes
     - FF hold +2.7 ps (aim 5), both modes
   * - Repair
     - none, layout kept
     - 12 cells resized, 39 nets routed again
     - 4 hold buffers, 10 nets routed again
     - 2 hold buffers, 6 nets routed again
   * - SS setup, before and after
     - +95.3, +95.3 ps
     - +11.6, +15.8 ps
     - +54.4, +54.4 ps
     - +54.4, +54.4 ps
   * - FF hold, before and after
     - +8.4, +8.4 ps
     - +10.5, +10.5 ps
     - +2.3, +5.1 ps
     - +2.7, +5.1 ps
   * - Shift mode, SS setup and FF hold after
     - (as before)
     - +169.9, +10.5 ps
     - +247.5, +5.1 ps
     - +244.3, +5.1 ps
   * - Router violations after the incremental route
     - none
     - none
     - none
     - none
   * - Cells, slices or SRAMs counted
     - 17,569, unchanged
     - 56,157, unchanged
     - 38,632 to 38,636
     - 38,639 to 38,641

On the slice the saved DEF and netlist are the same as the route stage's, line for line. In the first
top run setup repair stopped at +15.8 ps, short of its 25 ps aim. The stage printed that it was
still short, and the layout went on to sign-off as it was. That run also showed why each repair now
runs only where something falls short: with limit and hold repair called on every run, the first
trial added 629 buffers for limits that the timer did not find broken and 320 hold buffers at ends
that met the margin, and routed 6,211 nets again for a gain of 2.5 ps.

Not checked
-----------

The stage was not run on a layout with slew, load or fanout violations, so that branch has run only
in the trial above. Sign-off figures for the 16953ed layouts are in ``runs/release_signoff.rst``.
