Change stage on the routed layout
=================================

Both levels now end their layout with ``7_eco``, a stage of its own after detailed routing
(``flow/eco.tcl``, reached through ``flow/iotlb_slice/eco.tcl`` and ``flow/iotlb_top/eco.tcl``).
It reads the routed database with the functional and the shift constraints as two modes, each timed
at SS and FF, extracts the wires and passes them to the timer by ``write_spef`` and ``read_spef``.
It then compares every scene with the margins that sign-off needs: setup at least
``eco_setup_margin`` (10 ps on the slice, 25 ps on the top, where sign-off once read the port paths
into the response credits 25 ps worse than the router), hold at least ``eco_hold_margin`` (5 ps in
the runs below, 10 ps since commit 7beb6b7),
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

Constraints read after extraction
---------------------------------

At 16953ed the stage read the slice's worst hold as +8.4 ps and sign-off read +5.2 ps; on the top
the flat timing of the whole block read +0.9 ps at input-port ends that the stage had padded to
+5.1 ps. The port budgets count from the mean clock arrival at the registers, and the helper that
sets them picks a reference register when the constraints are read. The stage read its
constraints before the extracted wires were in, so it picked a register of an earlier arrival.

Sessions on the slice, kept outside the repository, showed the effect on one end, at SS in the
functional mode:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Session
     - Layout with 8 hold buffers more
     - Routed layout before the stage
   * - Constraints, then extraction (the stage until now)
     - +8.7 ps
     - +8.8 ps
   * - Constraints, extraction, constraints again (the stage now)
     - +5.5 ps
     - +1.0 ps
   * - Extraction read first, then the constraints
     - +5.5 ps
     - +2.6 ps
   * - Sign-off
     - +4.5 ps
     - +5.2 ps (16953ed)

The stage now reads both modes' constraints again after each extraction (``read_mode_constraints``
in ``flow/eco.tcl``). On the routed slice it then reads 1.6 ps below a session that read the
wires first. That errs towards more repair, and its cause was not looked into. Sign-off still
reads its own extraction, and the gap to it was not closed.

With the hold margin raised from 5 to 10 ps at both levels (commit 7beb6b7), the main build gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Slice
     - Top
   * - Stage, hold before / after, worst scene
     - +1.0 / +10.2 ps
     - -10.2 / +8.9 ps
   * - Stage, setup at SS
     - +95.2 ps
     - +36.6 ps
   * - Cells added by the stage / nets routed again
     - 11 / 24
     - 206 / 483
   * - Sign-off's timing group (``--only timing``), hold / setup
     - +9.5 / +109.1 ps
     - +6.0 / +37.7 ps
   * - Flat timing of the whole block (``check-flat-timing``), hold / setup
     - +6.0 ps (func FF) / +27.0 ps (func SS)
     -

On the top the stage stopped at +8.9 ps and said so (``eco: still short after repair``). Sign-off's
worst hold end is a scan shift path from ``u_rsp_xbar.g_entry[7].word_q[49]`` into
``u_regs.fault_count[0]``, at +6.0 ps; whether the stage read that end as its worst was not
checked. The top was placed and routed again in this build because
the slice's views changed, and its setup came out lower than at 16953ed (+37.7 against +56.1 ps at
sign-off), which no setting of this stage touches. The release record gives the figures of the
clean build.

Sign-off's extraction
---------------------

The gap between the stage and sign-off lay in the extraction. The router's own extraction gave
8.7% more capacitance than OpenROAD's, which sign-off runs, and the same timer read the top's
worst FF hold at +8.8 ps on the first and +6.0 ps on the second (``runs/extraction.rst``). The
stage now times the wires on OpenROAD's extraction, from a DEF of its database, before and after
its repair. In the main build of commit 4f1f8e0:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Slice
     - Top
   * - Stage, hold before / after, worst scene
     - +3.1 / +10.1 ps
     - +3.3 / +10.1 ps
   * - Stage, setup at SS
     - +105.1 ps
     - +42.8 ps
   * - Cells added by the stage / nets routed again
     - 19 / 40
     - 104 / 224
   * - Sign-off's ``slack`` and ``electrical`` groups, hold / setup
     - +10.2 / +109.1 ps
     - +10.1 / +43.3 ps

The stage's last reading and sign-off's now agree to 0.1 ps in hold at both levels, and the top
reaches the 10 ps margin that it fell short of before.

Not checked
-----------

The stage was not run on a layout with slew, load or fanout violations, so that branch has run only
in the trial above. Sign-off figures for the 16953ed layouts are in ``runs/release_signoff.rst``.
