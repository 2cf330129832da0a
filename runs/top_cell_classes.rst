Top cell classes: where the placed cells come from
===================================================

Synthesis gives the top 27,604 standard cells and the eight slice partitions. The routed top of
commit fbe548c holds 53,440 standard cells of its own, taps, end caps and fill aside. This record
breaks that growth down by class and by stage, gives the cause of each large class, and lists what
could be left out. The router's own messages and settings that the causes rest on are quoted in
``tools/top_cell_classes.rst``.

How the figures were made
-------------------------

``scripts/top_cell_classes.tcl`` reads one stage database at a time. It takes the synthesized
cells from the floorplan database, which adds only taps and end caps, and sorts every other cell
by the name that its step gives it (``clkbuf``, ``hold``, ``load_slew``, ``max_length``, ``wire``,
``rebuffer``, ``remap``, ``port_buffer``, ``scan_out_buffer``). A repeater is traced through the
other added repeaters to the logic that drives it and to the pins that it feeds, which gives its
net (``scan_en``, a slice pin, a port or top logic), and a hold buffer the path that it pads.
``scripts/top_hold_slack.tcl`` times the routed top at one corner and mode on sign-off's own
parasitics and writes the hold slack and early delay at every hold buffer.
``scripts/top_hold_removal.tcl`` joins the four runs. ``make top-cell-classes`` and
``make top-hold-slack`` run them.

The figures come from these scripts on the release build of fbe548c (stage databases 1_floorplan
to 6_route, and sign-off's SS and FF parasitics of the same run) unless stated otherwise. The
quiet columns come from copies of this checkout's global-route and route scripts with one line
added after the database is read, which turns the router's noise repair off. They ran on two
threads from the release's clock-tree database and were timed on the router's own extraction,
since sign-off was not run on them.

Breakdown
---------

===================================  =========  ======  ======  ======  ======  ======  ======  ======  ========
Class                                Synthesis  Scan    Place   Tree    Global  Route   Quiet,  Quiet,  Flow of
                                                                        route           global  route   16953ed,
                                                                                        route           change
===================================  =========  ======  ======  ======  ======  ======  ======  ======  ========
Synthesized, kept                    27,604     27,604  23,474  22,697  21,287  21,286  19,972  19,972  18,118
Synthesized, resized or Vt swapped   0          0       4,028   4,510   5,920   5,921   7,235   7,235   9,266
Synthesized, removed                 0          0       102     397     397     397     397     397     383
Rebuilt logic of setup repair        0          0       0       447     447     447     447     447     493
Tie cells split per load             0          0       4       4       4       4       4       4       4
Clock tree buffers (both clocks)     0          0       0       557     557     557     557     557     578
Input port buffers                   0          0       0       0       20      20      32      32      112
Scan output buffers                  0          0       15      12      12      12      12      12      11
Placement buffers, spine wires       0          0       6,424   4,638   4,617   4,617   4,638   4,638   4,918
Placement buffers, port nets         0          0       1,772   1,628   1,514   1,514   1,628   1,628   1,352
Placement buffers, scan_en tree      0          0       521     413     414     414     413     413     425
Placement buffers, top logic         0          0       2,355   1,799   1,746   1,746   1,799   1,799   1,800
Design repair, spine wires           0          0       483     424     5,716   6,597   424     424     171
Design repair, port nets             0          0       405     344     1,409   1,596   346     346     186
Design repair, scan_en tree          0          0       0       0       446     446     0       0       0
Design repair, top logic             0          0       8       8       4,316   4,316   8       8       1
Hold, scan shift paths               0          0       0       613     1,539   2,823   1,473   2,680   594
Hold, from input ports               0          0       0       208     501     671     494     666     419
Hold, from slice pins                0          0       0       0       245     257     286     291     80
Hold, into slice pins                0          0       0       60      60      60      60      60      0
Hold, between top flops              0          0       0       1       91      136     102     164     105
Standard cells in all                27,604     27,604  39,489  38,363  50,861  53,440  39,930  41,376  38,633
===================================  =========  ======  ======  ======  ======  ======  ======  ======  ========

The last column is the routed top of commit 16953ed, from the clean build of its sign-off run
(``runs/release_signoff.rst``), with the flow as changed below. Its synthesis holds 27,775 cells,
since it ran on the slice's views of that flow.

The first row counts a cell as kept when its name and cell are unchanged, or when only the scan
swap changed it. The scan shift row includes the hold buffers between ``scan_in`` and the first
flop of a chain (1 in the release, 5 in the quiet run). Placement buffers are those that
timing-driven global placement and setup repair leave on a net, and design repair buffers are
those of the slew, load and wire-length repair.

Causes
------

**Noise repair at global route (11,983 buffers, then 1,068 more in routed repair).** The design
repair at global route runs with the ``scan_en`` case lifted and a 20% slew margin
(``flow/iotlb_top/global_route.tcl``). It buffered 11,590 nets, and the router gives 10,805 of them
as nets into or over the slices that its noise model wants sharper. No limit asks for this. The
constraints set no slew, load or fanout limit, the Liberty slew limit is 320 ps, and the
specification sets none either. With the router's noise repair off, the same step on the same
database found one slew violation and added two buffers, and its ``scan_en`` tree stayed at the
413 buffers of placement. Setup at the global-route estimate was then met by sizing alone.

The quiet run was routed on. Its routed repair added no design repair buffer at all, and the route
ended without DRC violations. Timed on the router's extraction, with the release's routed top
extracted the same way for comparison:

=========================  ==============  ==============  ==============  ==============
Run                        Release, setup  Release, hold   Quiet, setup    Quiet, hold
=========================  ==============  ==============  ==============  ==============
func, SS                   +26.5 ps        +36.2 ps        +32.8 ps        +33.1 ps
func, FF                   +266.4 ps       +12.8 ps        +265.3 ps       +12.3 ps
shift, SS                  +212.1 ps       +36.2 ps        +252.2 ps       +33.1 ps
shift, FF                  +643.8 ps       +12.8 ps        +659.1 ps       +12.3 ps
Standard cells             53,440                          41,376
Cell area                  7,410 um2                       6,321 um2
=========================  ==============  ==============  ==============  ==============

The quiet layout has no slew or capacitance violation at SS in either mode, with the ``scan_en``
case in place or lifted. The same report, with a 60 ps slew limit set on the design, listed
violators, so it does report them.

**Hold buffers (3,947).** Hold is repaired three times, at the clock tree, at global route and on
extracted wires, each time to a 10 ps margin (``hold_margin`` in ``flow/iotlb_top/settings.tcl``).
That margin is the flow's own. The specification gives the 8 ps hold uncertainty, which the
constraints already hold. The fast corner in the functional mode decides nearly every buffer. The
scan flops' SI pins are timed there too, because the case on ``scan_en`` leaves the SI hold check
in place, so the scan shift paths are padded in the functional run and the shift mode needs no
more. Routed repair found 6 failing ends and still added 1,511 buffers (1,446 in the quiet run),
because the router pads ends that meet the margin narrowly as well.

The four runs of ``scripts/top_hold_slack.tcl`` on sign-off's parasitics read:

==========  ===========  ==========
Run         Setup (ps)   Hold (ps)
==========  ===========  ==========
func, SS    +26.6        +36.1
func, FF    +264.8       +12.5
shift, SS   +230.2       +36.1
shift, FF   +649.0       +12.5
==========  ===========  ==========

These match sign-off's figures for the same layout (+26.8 ps setup, +12.5 ps hold). At each hold
buffer the least slack over the four runs is:

=============================  ========  ============  =============  ==============
Path padded                    Buffers   Worst slack   Median slack   Listed as
                                         (ps)          (ps)           removable
=============================  ========  ============  =============  ==============
Scan shift paths               2,823     18.5          29.3           1,842
From input ports               671       16.8          29.7           305
From slice pins                257       50.7          58.3           239
Between top flops              136       17.0          33.2           113
Into slice pins                60        174.5         198.7          60
All                            3,947                                  2,559
=============================  ========  ============  =============  ==============

A buffer is listed as removable when the least slack of its chain of hold buffers, less the early
delay of the buffers already listed and of this one, stays at 10 ps or more in all four runs. The
delay is the early arrival at the buffer's output less that at its input, so the change in load
on the driver is left out. To test the list, the listed buffers were taken out of the release's
routed top (``remove_buffers`` took 2,556 and refused three), their nets were routed again, and
the result was timed on the router's extraction. Hold then read -0.1 ps at FF in both modes, at
one endpoint (``g_port[1].u_port_in.skid_data[1]``, from an input port), against +12.8 ps before.
The estimate is about 13 ps optimistic at its worst, but it shows that about two thirds of the
hold buffers pad ends that already meet hold.

The 60 buffers into slice pins were added at the clock tree stage and have 146 ps or more of slack
without them. The tree stage runs its repair on the copy of the slice views whose clock tree
latency is set to the mean (``flow/iotlb_top/cts.tcl``), which is meant for the tree builder
alone. Which part of that copy or of the placement estimate drew the buffers was not found.

The buffers from input ports serve the port budgets. The constraints give every input a minimum
delay of 0 ps against the mean register clock arrival, so a path from a port to a register late
in the tree must be padded by the skew, the hold time and the 8 ps uncertainty. With every buffer
of its chain taken out, 193 of the 356 input port chains would fail hold. The specification gives
only the maximum delays (555 ps and 445 ps), so the minimum of 0 ps is the project's choice.

**Placement buffers (8,291 kept).** Timing-driven global placement sizes and buffers nets as it
goes, and keeps what it adds. Setup repair at placement then removed 2,110 and added 2,187. Of the
cells that remain, 4,617 sit on wires between the slices and the spine logic, and the setup slack
at SS is +26.6 ps. These were taken as needed and were not
tried without.

**Resized cells (5,921).** Setup repair and hold repair resize about a fifth of the synthesized
cells, and rebuild 447 cells of logic at the tree stage. The count adds no cells.

Trials
------

A third run tried the three changes below together, from the release's placed database: the tree
stage repaired setup alone, global route and routed repair ran without the noise repair, and both
hold repairs padded only the ends that missed the 10 ps margin. It ran on copies of the stage
scripts, as the quiet run did. Timed on the router's extraction:

===================================  ==========  ==========  ==========
Figure                               Release     Quiet       Lean
===================================  ==========  ==========  ==========
Standard cells                       53,440      41,376      38,399
Design repair buffers                12,955      778         673
Hold buffers                         3,947       3,861       1,025
Cell area (um2)                      7,410       6,321       6,013
Setup, func SS (ps)                  +26.5       +32.8       +27.7
Hold, FF, both modes (ps)            +12.8       +12.3       +6.8
Hold, SS, both modes (ps)            +36.2       +33.1       +25.1
Slew or capacitance violations, SS   0           0           0
DRC violations after routing         0           0           0
===================================  ==========  ==========  ==========

In the lean run the tree stage left hold at -60.3 ps, global route left 929 hold buffers and
routed repair added 96. Its hold slack is below the 10 ps margin on this extraction, although the
router's own reading at the end of routed repair was +10.1 ps. No hold buffer went into a slice pin
or came from one.

===============================================  ==============================  =====================================
Change                                           Where                           Effect
===============================================  ==============================  =====================================
Turn the router's noise repair off for the top   ``tools/``, a router setting    12,064 fewer cells, setup +32.8 ps
                                                 set once after the database is  (quiet run)
                                                 read and kept in it
Stop the tree stage from repairing hold, and     ``flow/iotlb_top/cts.tcl``,     No hold buffers at slice pins
leave hold to global route and routed repair     ``repair_timing -setup``        (lean run)
Pad only the ends that miss the margin, at       ``tools/``, an option of        With the two above, 15,041 fewer
global route and in routed repair                ``repair_timing`` and of the    cells and hold +6.8 ps at FF
                                                 routed repair                   (lean run)
===============================================  ==============================  =====================================

The router's own lines behind the first and third changes are in ``tools/top_cell_classes.rst``.
Nothing here changes the constraints. Because the flow scripts keep to OpenROAD's commands, the
two router settings need a hook in ``tools/`` that the stage scripts read.

Changes made
------------

The flow now takes the lean run's first and third changes in OpenROAD's own terms, and keeps the
second:

- The top's global-route stage calls ``repair_design`` only when the timer finds a pin over a
  slew, load or fanout limit, with the cases of the scan ports lifted. Every such pin in the first
  trial lay on the ``scan_mode`` wire to the two reset bypasses, which had no port buffer because
  case analysis holds it. The placement stage now gives ``scan_mode`` its port buffer by
  ``insert_buffer``, and its repair then puts repeaters on that wire. No router setting is needed
  for this, and no noise repair runs.
- The top's tree stage repairs setup alone. Hold is repaired at global route to the 10 ps margin,
  and then in the change stage (``runs/eco_stage.rst``) to 5 ps on extracted wires.
- Every hold repair pads only the ends that miss its margin, through ``-hold_missed_only`` in the
  router hook (``tools/layout_hooks.tcl``). This also holds for the slice, whose route stage then
  ended at +8.4 ps against +10.4 ps before.

The hold margin of the change stage is set from sign-off's reading. On the slice of 16953ed, the
router read +8.4 ps and sign-off +5.2 ps.

===================================  ==============  ==============
Figure (router's extraction)         fbe548c         16953ed
===================================  ==============  ==============
Standard cells of the top            53,440          38,633
Design repair buffers                12,955          358
Hold buffers                         3,947           1,198
Setup, func SS (ps)                  +26.5           +54.4
Hold, FF, both modes (ps)            +12.8           +5.1
Hold, SS, both modes (ps)            +36.2           +9.1
===================================  ==============  ==============

Sign-off figures, power among them, for both columns are in ``runs/release_signoff.rst``.

What was not checked
--------------------

- Sign-off was not run on the quiet or lean layouts or on the trial without the listed hold
  buffers, so their slews, slacks and DRC rest on the router's own extraction and checks. The lean
  run's hold of +6.8 ps meets the constraints but not the flow's 10 ps margin.
- The quiet and lean runs started from the release's clock-tree and placed databases. Synthesis
  and placement were not run again, and the slice was not looked at.
- The scripts for the quiet and lean runs were copies of the stage scripts in the build folder and
  are not kept.
- The cause of the 60 buffers into slice pins at the tree stage was not found.
- The placement buffers were not tried without timing-driven placement.
