Runs
====

Each row is a layout run that decided something; its record is the file named in the first column.
Timing is at SS (0.63 V, 100 C) with 5% derates, 35 ps setup and 8 ps hold uncertainty. Figures
that rest on the SRAM's typical-only view are estimates.

============================  =======  ================  ===========  ==========  ==========  ==========  =====  ===========
Record                        Level    Stage reached     WNS (ps)     TNS (ps)    Hold (ps)   Overflow    DRC    Area (um2)
============================  =======  ================  ===========  ==========  ==========  ==========  =====  ===========
slice_floorplan_row           slice    floorplan         not timed    not timed   not timed   not routed  n/a    core 15,678
slice_ci_grid_check           slice    global place      +134.9       0           +13.5       not routed  n/a    8,186
slice_early_signoff           slice    detailed place    +114.9       0           +39.7       not routed  n/a    8,221
slice_place_density           slice    detailed place    +23 to +116  0           n/a         0 (grt)     n/a    8,221
slice_first_placement         slice    detailed place    +114.9       0           +39.7       0 (grt)     n/a    8,221
slice_ways_five               slice    detailed place    +109.6       0           +38.1       0 (grt)     n/a    9,991
slice_rtl_update              slice    detailed place    +40.4        0           +40.2       0 (grt)     n/a    8,260
slice_answer_path             slice    detailed place    +84.4        0           +39.3       0 (grt)     n/a    8,315
slice_clock_tree              slice    clock tree        +127.7       0           +10.0       not routed  n/a    8,451
slice_first_route             slice    detailed route    +127.9       0           +10.0       1           0      8,494
slice_first_signoff           slice    sign-off          +140.5       0           +10.1       1           0      8,494
top_place_channels            top      global route      +51.4        0           +5.7        58          n/a    not kept
top_place_pin_straps          top      global route      +30.1        0           +5.0        7           n/a    not kept
top_grid_drop                 top      global route      -11.9        -30         +6.4        12          n/a    5,666
top_spine                     top      global route      -35 to +4    -270 to 0   n/a         10 to 1     n/a    5,627 to 5,666
top_spine_ends                top      global route      -25.7        -43         +9.3        7           n/a    5,782
top_scan_chains               top      detailed place    +3.4         0           -1.2        1           n/a    5,826
top_global_route              top      global route      +21.3        0           +10.7       1           n/a    7,776
top_clock_tree                top      detailed route    +1.2         0           +12.2       1           0      7,868
top_first_signoff             top      sign-off          +3.1         0           -69.7       1           0      7,777
top_first_signoff             top      sign-off, part    +34.7        0           +10.0       1           n/a    7,431
release_signoff (fbe548c)     slice    sign-off          +110.8       0           +7.8        0           0      2,784
top_grid_drop (upper straps)  top      sign-off          +19.4        0           +12.5       0           0      7,946
release_signoff (fbe548c)     top      sign-off          +26.8        0           +12.5       0           0      7,410
handoff_read                  top      hand-off, flat    +54.3        0           +5.4        n/a         n/a    not read
eco_stage (6e61aa4)           top      change stage      +15.8        0           +10.5       0           0      n/a
eco_stage (16953ed)           top      change stage      +54.4        0           +5.1        0           0      n/a
top_cell_classes (quiet)      top      detailed route    +32.8        0           +12.3       1           0      6,321
top_cell_classes (lean)       top      detailed route    +27.7        0           +6.8        0           0      6,013
release_signoff (16953ed)     slice    sign-off          +109.1       0           +5.2        0           0      2,762
release_signoff (16953ed)     top      sign-off          +56.1        0           +5.9        0           0      6,440
release_1.0 (dfb6582)         slice    sign-off          +109.1       0           +9.5        0           0      2,763
release_1.0 (dfb6582)         top      sign-off          +37.7        0           +6.0        0           0      6,418
extraction (4f1f8e0)          slice    sign-off, part    +109.1       0           +10.2       n/a         n/a    n/a
extraction (4f1f8e0)          top      sign-off, part    +43.3        0           +10.1       n/a         n/a    n/a
release_1.1 (9621a82)         slice    sign-off          +109.1       0           +10.2       0           0      2,763
release_1.1 (9621a82)         top      sign-off          +43.3        0           +10.1       0           0      6,450
grade_1ghz_baseline           slice    sign-off, 1.0 ns  -1.9         -6          +10.2       0           0      2,763
grade_1ghz_baseline           top      sign-off, 1.0 ns  -67.7        -2,634      +10.1       0           0      6,450
grade_1ghz_baseline           flat     sign-off, 1.0 ns  -72.5        -3,245      +6.2        n/a         n/a    n/a
grade_1ghz_closure (1)        slice    change stage      +96.2        0           +10.1       not read    0      2,787
grade_1ghz_closure (1)        top      change stage      -49.9        -1,362      +10.1       not read    0      not kept
grade_1ghz_closure (2)        top      change stage      -42.3        -410        -0.1        not read    0      not kept
grade_1ghz_closure (3)        top      repair, routed    -44.8        -1,369      n/a         n/a         n/a    not kept
grade_1ghz_closure (4)        top      change stage      +39.5        0           +10.1       not read    0      6,557
grade_1ghz_closure (5)        slice    change stage      +11.7        0           +10.2       not read    0      2,769
grade_1ghz_closure (6)        top      change stage      +9.9         0           +10.0       not read    0      6,594
release_1.2 (da22e39)         slice    sign-off          +109.1       0           +10.2       0           0      2,763
release_1.2 (da22e39)         top      sign-off          +47.2        0           +10.1       0           0      6,449
release_1.2 (da22e39), 1 GHz  slice    sign-off          +12.0        0           +9.3        0           0      2,786
release_1.2 (da22e39), 1 GHz  top      sign-off          +27.5        0           +8.1        0           0      6,541
release_1.2 (188efae)         slice    sign-off          +109.1       0           +10.2       0           0      2,763
release_1.2 (188efae)         top      sign-off          +47.2        0           +10.1       0           0      6,449
release_1.2 (188efae), 1 GHz  slice    sign-off          +12.0        0           +9.3        0           0      2,786
release_1.2 (188efae), 1 GHz  top      sign-off          +27.5        0           +8.1        0           0      6,541
grade_1ghz_budgets_round2     slice    change stage      +15.7        0           +10.1       not read    0      not read
grade_1ghz_budgets_round2     top      change stage      +23.3        0           +9.1        not read    0      not read
eco_fault_log (2cd7caf)       top      ECO, sign-off     +47.2        0           +9.9        not read    0      6,450
eco_fault_log, 1 GHz          top      ECO, sign-off     +27.4        0           +8.1        not read    0      6,542
eco_fault_log, 1 GHz          flat     own check         +27.7        0           -0.2        n/a         n/a    n/a
apb_reset_race (c2fea61)      top      stopped           n/a          n/a         n/a         not read    n/a    not kept
release_1.2.1 (7af2f66)       slice    sign-off          +109.1       0           +10.2       0           0      2,763
release_1.2.1 (7af2f66)       top      sign-off          +84.0        0           +9.9        0           0      6,491
release_1.2.1, 1 GHz          slice    sign-off          +12.0        0           +9.3        0           0      2,786
release_1.2.1, 1 GHz          top      sign-off          +23.6        0           +9.5        0           0      6,804
============================  =======  ================  ===========  ==========  ==========  ==========  =====  ===========

The eco_fault_log rows are the ECO'd tops of the working build, whose base databases are release
1.2's; the top's cell area there counts the patch's cells (``runs/eco_fault_log.rst``). The two
release_1.2 runs, of commits da22e39 and 188efae, gave the same layouts byte for byte and
the same figures; the second is the release run, in which every check of both grades passed
(``runs/release_1.2.rst``).
