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
