CI run time by lane
===================

``.ci/run`` was run in a fresh clone of commit 16953ed with an empty build folder and an empty
environment (``env -i`` with ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and an empty ``HOME``) on this
15-core machine. All 15 checks passed in 16 minutes 0 seconds of wall time, package installation
included, against the aim of 20 minutes.

The earlier layout of ``scripts/ci.sh`` ran each level's bench, coverage and mutant draw in one
sign-off call, so the top's lane held both its bench and its mutants and took 1,207 s of a 21
minute run. Each level's mutant draw now has a lane of its own, beside a lane for its sources,
bench and coverage. Nothing was dropped: the same sign-off groups run at both levels, and the run
added the top's floorplan check with its planted faults and the bench in the project's simulator
with the slice watch.

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Lane
     - Checks
     - Threads
     - Time
   * - 1
     - top mutants
     - 6
     - 951 s
   * - 2
     - top lock, design, bench, coverage
     - 2
     - 601 s
   * - 3
     - slice mutants
     - 4
     - 705 s
   * - 4
     - slice lock, design, bench, coverage (555 s); reference model self-test (2 s); bench in the
       project's simulator with the slice watch (59 s)
     - 2
     - 616 s
   * - 5
     - slice flow to global placement (38 s), its equivalence (11 s), floorplan check (11 s) and
       faults (8 s), constraint faults (1 s), slice early sign-off (153 s), top early sign-off with
       the placed top (485 s), top floorplan check (10 s) and its faults (111 s)
     - 4 to 8
     - 828 s

The top's mutant draw is the longest lane and sets the run time. The lanes ask for up to 22
threads on 15 cores while all five run, so the times above hold for this machine only.

Trial of commit d33073e
-----------------------

After the fourth round of bench changes, which made the array run about a third longer, and the
hand-off figures script's damaged sets in lane 4, ``.ci/run`` was run again the same way in a fresh
clone of commit d33073e. All 18 checks passed in 999 s (16 minutes 39 seconds). The release run's
own checks were running on the same machine at the time, so the lanes had fewer free cores than
in the trial above.

.. list-table::
   :header-rows: 1
   :widths: 12 68 20

   * - Lane
     - Checks
     - Time
   * - 1
     - top mutants
     - 991 s
   * - 2
     - top lock, design, bench, coverage
     - 616 s
   * - 3
     - slice mutants
     - 674 s
   * - 4
     - slice lock, design, bench, coverage (567 s); reference model self-test (2 s); bench in the
       project's simulator with the slice watch (57 s); model figures (2 s) and their faults
       (2 s); hand-off figures faults (2 s)
     - 632 s
   * - 5
     - slice flow (35 s), equivalence (10 s), floorplan check (11 s) and faults (7 s),
       constraint faults (1 s), slice early sign-off (137 s), top early sign-off (430 s), top
       floorplan check (11 s) and its faults (137 s)
     - 779 s

The top's mutant draw still sets the run time, 40 s longer than before.

Trials of commits aa66de4 and 457bb60
-------------------------------------

The CI run of commit 707ff27 failed in lane 5. The top's floorplan check read the pin table of
the integration notes, whose count column had gained the inputs and outputs of each edge in that
commit, and stopped with ``cannot read the ports and pin count of the North edge``. Its planted
faults then failed on the real layout for the same reason. Commit aa66de4 reads the new column
and checks the inputs and outputs of each edge as well, with two more planted faults. A trial of
``.ci/run`` in a fresh clone of that commit, in the same empty environment, passed all 18 checks
in 1,012 s (16 minutes 52 seconds), while a slice flow of four threads ran beside it.

Commit 457bb60, with the extraction change, was tried the same way while the release 1.1 run's
DRC of the top ran on eight cores. All 18 checks passed in 1,141 s (19 minutes 1 second).

.. list-table::
   :header-rows: 1
   :widths: 12 68 20

   * - Lane
     - Checks
     - Time, 457bb60
   * - 1
     - top mutants
     - 1,135 s
   * - 2
     - top lock, design, bench, coverage
     - 744 s
   * - 3
     - slice mutants
     - 825 s
   * - 4
     - slice lock, design, bench, coverage (731 s); reference model self-test (2 s); bench in the
       project's simulator with the slice watch (61 s); model figures (2 s) and their faults
       (4 s); hand-off figures faults (3 s)
     - 803 s
   * - 5
     - slice flow (36 s), equivalence (13 s), floorplan check (11 s) and faults (9 s),
       constraint faults (1 s), slice early sign-off (183 s), top early sign-off (717 s), top
       floorplan check (15 s) and its faults (115 s)
     - 1,100 s

Every lane took longer than in the trial of d33073e because of the DRC beside it, and the run
stayed within the 20-minute aim.

Commit 3d1add2, with the release 1.1 records and documents, was tried the same way on an idle
machine. All 18 checks passed in 1,058 s (17 minutes 38 seconds). The top's mutant draw set the
time at 1,049 s, and lane 5 took 1,011 s (top early sign-off 654 s, top floorplan faults 140 s).

Trials of the 1 GHz grade's checks
----------------------------------

CI now also runs the early sign-off of both 1 GHz levels and the bump-list check with its planted
fault. The 1 GHz early checks read the placed slice and top and the slice views that lane 5
builds for the 900 MHz grade, so no second chain is built. Two trials of ``.ci/run`` ran in fresh
clones with an empty environment and an empty ``HOME``, as above, while the release 1.2 sign-off
of both grades ran on the same machine.

The first, of commit da22e39, passed all 22 checks in 1,272 s (21 minutes 12 seconds), over the
20-minute aim. It ran while the two grades' slices were being signed off. Lane 5 set the time:
the 1 GHz top's early check (390 s) waited for the 900 MHz top's (722 s with the placed top built
inside it). Commit 83ce31f builds the placed top and the slice views first and then runs the two
top early checks side by side.

The second, of commit 654b650, passed all 23 checks in 986 s (16 minutes 26 seconds), while the
release run's two tops were laid out and signed off beside it.

.. list-table::
   :header-rows: 1
   :widths: 12 68 20

   * - Lane
     - Checks
     - Time, 654b650
   * - 1
     - top mutants
     - 980 s
   * - 2
     - top lock, design, bench, coverage
     - 563 s
   * - 3
     - slice mutants
     - 659 s
   * - 4
     - slice lock, design, bench, coverage (574 s); reference model self-test (1 s); bench in the
       project's simulator with the slice watch (41 s); model figures (3 s) and their faults
       (2 s); hand-off figures faults (3 s)
     - 624 s
   * - 5
     - slice flow (31 s), equivalence (11 s), floorplan check (9 s) and faults (6 s), constraint
       faults (1 s), slice early sign-off (123 s) with the 1 GHz slice's beside it (106 s), placed
       top and slice views (244 s), then the top early sign-off (299 s), top floorplan check
       (10 s) and its faults (117 s) and the bump list and its fault (4 s), with the 1 GHz top's
       early sign-off beside them (364 s)
     - about 855 s

The top's mutant draw set the time again.

A third trial, of commit 0252865 with the release 1.2 records, ran the same way on an idle
machine and passed all 23 checks in 925 s (15 minutes 25 seconds). The top's mutant draw set the
time at 919 s. The other lanes took 530 s (top bench), 627 s (slice mutants), 584 s (slice bench
and the checks after it) and about 759 s (lane 5, with 193 s for the placed top and slice views,
then the top early check of the 900 MHz grade and its followers, 395 s, beside the 1 GHz top's,
332 s).

A fourth trial, of commit 3201549, which names the release 1.2 commit, ran the same way on an
idle machine and passed all 23 checks in 897 s (14 minutes 57 seconds). The top's mutant draw set
the time at 891 s. The other lanes took 537 s (top bench), 595 s (slice mutants), 507 s (slice
bench, then 41 s for the bench in the project's simulator and a few seconds for the checks after
it), and lane 5 ran the placed top and slice views in 196 s, then the 900 MHz top's early check
(264 s) and its followers beside the 1 GHz top's (333 s).

A fifth trial, of commit e86152a, which adds ``make budget-groups`` to the make files, passed
all 23 checks in 884 s on an idle machine; the top's mutant draw set the time at 879 s.

Trial of the fault log ECO's bench
----------------------------------

At commit 2d8c1bc CI also applied the ECO's patches and runs sign-off's lock, design and bench checks on the
900 MHz ECO configuration (``make ci-eco-bench``), in lane 2 after the top's bench; the grades
share the patched RTL, so one configuration serves. A trial of commit 2d8c1bc ran the same way in
a fresh clone with an empty environment and an empty ``HOME``, while the project's own checks of
the ECO'd 900 MHz top (flat timing, clock tree, idle power) ran on the same machine. All 24 checks
passed in 951 s (15 minutes 51 seconds). The top's mutant draw set the time at 945 s, and lane 2
took 855 s: the top's bench 521 s, then the ECO bench 334 s. The other lanes took 618 s (slice
mutants), about 565 s (slice bench and the checks after it) and about 770 s (lane 5).

The ECO's lane left CI with commit 08ac7d6, when the ECO went out of the build.

Trial of release 1.2.1
----------------------

Lane 2 runs the APB reset race check (``make check-apb-reset-race``) after the top's bench. A
trial of commit 8857dc0 ran in a fresh clone with an empty environment and an empty ``HOME`` on
an idle machine, and passed all 24 checks in 816 s (13 minutes 36 seconds). The top's mutant draw
set the time at 808 s. Lane 2 took 435 s, the top's bench 424 s and the race check 11 s; the
slice mutants took 490 s, and lane 5 ran the placed top in 150 s and the top's early checks in
238 s (900 MHz) and 265 s (1 GHz).
