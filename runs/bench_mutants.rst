Testbench: mutants that survived the first draws
================================================

Sign-off draws 30 mutants over all modules and 20 more in control logic, for the top
(``signoff/iotlb_top.toml``) and for the slice (``signoff/iotlb_slice.toml``). The slice is
tested through the top, so a slice mutant is present in all eight slices. With the first
testbench the top caught 20 of 30 and 13 of 20, and the slice 16 of 30 and 16 of 20. Most
survivors sat in per-set state (valid and pseudo-LRU flops and their clock gates), in one way's
SRAM write data, in miss-queue entries that only a full queue reaches, and in the range sweep.
The testbench checked every answer against the page tables, but it seldom asked whether an
answer had to be a hit, and it never filled every way of every set.

Three rounds of changes followed. Every check that they add is made at the ports against the
specification and the reference page tables. The RTL is unchanged and no earlier check was
relaxed. The draw depends only on the RTL, so every round faced the same mutants.

.. list-table::
   :header-rows: 1
   :widths: 24 12 16 16 16 16

   * - Draw
     - Bar
     - First bench
     - Whole-array run
     - Second round
     - Third round
   * - Top, all modules
     - 26 of 30
     - 20
     - 22
     - 26
     - 26
   * - Top, control logic
     - 14 of 20
     - 13
     - 18
     - 19
     - 19
   * - Slice, all modules
     - 26 of 30
     - 16
     - 25
     - 26
     - 26
   * - Slice, control logic
     - 14 of 20
     - 16
     - 17
     - 17
     - 17

Whole-array run
---------------

A twelfth run, ``+test=array +seed=11``, was added to ``design.json`` and
``designs/iotlb_slice.json``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Step
     - What must be seen
   * - Invalidate all after reset
     - Completion with nothing cached
   * - Four pages per set
     - In every set of every slice, four pages are installed one way at a time (page k in way
       k), from eight PASIDs with random VPN tags. Each answer has status fill.
   * - Read all four ways
     - Every page hits, in one of the 24 orders of the ways chosen by slice and set, and no
       walk is sent. PPN, permissions, attributes and page size are checked as before, so
       every data and tag bit of every way is compared.
   * - Fifth page
     - A fifth page per set walks and takes the tree pseudo-LRU victim, which the testbench
       follows from the access order.
   * - Three kept pages, then the evicted one
     - The three kept pages hit and the evicted page walks again. This fails when the install
       took any other way.
   * - Invalidate all under held lookups
     - One resident page per slice, looked up on the cycle that the ports reopen, must walk
       and return the new translation.
   * - Ranges of 2 MB, 1 GB and 512 GB
     - Pages at both ends of the range walk again. Pages just below and just above it still
       hit. After 300 idle cycles the refilled pages still hit, so no stale range sweep runs.
   * - Full miss queue, per slice
     - Eight misses are held at the walker and then filled newest first while every port holds
       ``trN_rsp_ready`` low, and the eight pages then hit with no walk. Four misses each merged
       with a second lookup walk once and are answered once each. Eight faulting misses are
       answered with status fault, and each walks again on the next lookup.

The walker model gained a newest-first order for held walks. Loop bounds around waits are held in
variables, because the simulator otherwise unrolls them and the bench's C++ grows past what the
compiler builds in reasonable time. The run caught top mutants 5, 11, 94, 98, 101, 102 and 107,
and slice mutants 0, 3, 6, 11, 12, 15, 17, 19, 27 and 98. For example, mutant 11 (bit 42 of the
way 3 data write stuck at 0 in slice 2) ended with::

  ERROR ... [array] port 3 tag 3bc pasid 81003 vpn ab9575803 access 0001 accepted at 8398:
    seen status 00 ppn 4c4fb2c03 perm 7 attr 1 size 1; expected (version 1..1) translation ...

The draws over all modules still failed at both levels::

  FAIL  mutants      1 of 2 items passed, 1244 s
          fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent, 1 set aside)
  FAIL  mutants      1 of 2 items passed, 737 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Second round
------------

Four survivors had a port-visible effect that no test reached, and each got a test.

A merged entry that copies the fill bus (top 23 and 29, entry 2 of slice 5 and entry 6 of slice
0) gives a wrong answer only when a lookup merges into a primary whose fill has arrived and a fill
for another entry of the slice has come after it. The walker model can now release held walks by
page, in a given order. In ``test=review``, every slice holds 2 to 7 walks, so that the next
lookup takes each of the entries 2 to 7, releases the fills of the first two pages on successive
cycles and looks the first page up again one cycle later. In a trial run over leads of -4 to 4
cycles, leads of -2 to 3 caught both mutants, so 1 cycle leaves margin both ways. The 48 trials
take about 2,500 cycles.

A stuck pseudo-LRU node (top 3, node 2 of set 80 in slice 7) is seen only when the true victim
is on the node's other side. The array run now follows its two eviction rounds with three more,
in which all four ways of a set are touched in an order that makes a chosen way the victim, one
that has not yet been a victim in that set. Each round's hits check the previous round's
install, and a last pass of four hits per set checks the final one. Every way of every set is
then a victim at least once. The three rounds and the last pass take about 11,000 cycles.

A slice that reports a flush done early (top 26, covered bit 17 of slice 3) leaves a stale entry
only if the top then reuses the ID while that slice has not swept it. ``test=review`` now ends
with a recycle of 31 context IDs while one slice sweeps behind the others, once for slice 3 and
once for slice 4. After a core reset, one PASID and 31 owners fill the context table, each owner
with a page in the slow slice at sets 225 to 255. All 31 owners are invalidated by PASID, so the
first ID starts a pass and the others join the next. Three ports then keep the slow slice busy
with 600 hits while the fourth sends four new PASIDs, each looking up all 31 pages. A new PASID
that got an ID before the slow slice swept it would hit the old owner's entry. Each recycle
takes about 2,100 cycles.

Passes that start with nothing to sweep (slice 24) delay every range that follows. With no ID
flushing, a range starts its own pass, and with the ports closed the sweep takes a slot in every
cycle, so the range must complete within one pass of 256 sets and its handshakes. The three
ranges of the array run now wait until ``STATUS`` shows no ID flushing, and each must complete
within 288 cycles of its transfer. The unchanged RTL took 271 cycles for each. The interface
document states the one-pass rule only for a range that meets a sweep, so this bound is derived
from the sweep and slot rules rather than given as a number.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Mutant
     - Run
     - First error
   * - top 3
     - ``test=array``
     - ``eviction round 5, slice 7 set 80 page 2: status 00, expected 01``
   * - top 23
     - ``test=review``
     - ``port 1 tag 417 pasid 81006 vpn 000844728 ... seen status 01 ppn b9b2b8d55``
   * - top 26
     - ``test=review``
     - ``port 3 tag c80 pasid 8126c vpn 0008b03f1 ... seen status 00 ppn af46e33f4``
   * - top 29
     - ``test=review``
     - ``port 0 tag 00b pasid 81006 vpn 000807f28 ... seen status 01 ppn 83408c488``
   * - slice 24
     - ``test=array``
     - ``range of size 1 with no sweep under way took 324 cycles, over one pass (288)``

The extra eviction rounds also caught top 104, a per-set clock gate held open. Both draws over
all modules now pass, and each mutant check fails only on the pending row that the draw no
longer needs. The top (``build/signoff/tbwork_mutants_top``) reported::

  FAIL  mutants      2 of 3 items passed, 1198 s
          fail pending/all: nothing fails under the pending row iotlb_top:mutants:all: remove the row
  all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
  control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

and the slice (``build/signoff/tbwork_mutants_slice``)::

  FAIL  mutants      2 of 3 items passed, 624 s
          fail pending/all: nothing fails under the pending row iotlb_slice:mutants:all: remove the row
  all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
  control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent, 1 set aside)

Third round
-----------

The third round adds a test for queued installs behind a range pass, a protocol check at the
APB slave, and a watch of the slices' root clock gates and clear handshakes. The watch has to
look inside the design, which sign-off's bench may not do, so it stands outside the sign-off
bench.

Installs behind a range pass
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A range pass starts at set 0, and queued installs take slots ahead of the sweep, which gets one
slot in four while they wait. An install that is still queued when the pass starts can
therefore be written after the pass has swept its set. Only the range compare of its miss
entry, which marks it not to be installed, then keeps a stale translation out. The array run
now ends its range steps with ``installs_behind_range``, four times for each pair of slices that
one 2 MB range covers (0 and 1, 2 and 3, 4 and 5, 6 and 7):

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Step
     - What must be seen
   * - Eight walks held in each slice
     - One page per miss entry, all in one 2 MB region of one PASID, sent in order on one port
       per slice so that entry k holds page k. Sixteen walks reach the walker.
   * - Range queued behind the walks
     - A range invalidation of size 1 over the region is accepted while the walks are held.
   * - Fills, highest sets first
     - The walker releases the fills in an order that leaves entry ``late`` last (set 0),
       entry ``late - 1`` second to last (set 1) and entry ``late - 2`` third to last. The
       third holds a page just outside the region, in set 2, whose VPN has bit 14, 22, 31 or 33
       inverted for ``late`` of 0, 2, 4 and 6. Because ``vpn_at`` keeps the page in its slice
       by rewriting VPN[10:8], the last three also differ in group 1.
   * - Lookups after completion
     - Every page inside the range walks again (status fill). The page outside hits.

In the trial runs about three entries per slice were still queued when the pass started. The
two last entries of every scenario cover every entry once across the four values of ``late``.
The outside page covers entries 0, 2, 4 and 6. The step adds about 5,900 cycles to the array
run, which now takes 36,542 cycles against 30,619.

Two hand-made copies of the RTL, kept outside the repository, showed what the step catches, in
the simulator with the array run:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Change in the copy
     - First error
   * - The range compare of every miss entry given a base with VPN group 1 inverted
       (``.base(range_vpn ^ 36'h0_0003_FE00)``), so that group never matches
     - ``slice 0 entry 0 (set 0, inside the range) filled as a range pass starts: status 00,
       expected 01``, at cycle 28,310, then the 20-error stop
   * - Entry 4's range match held at 1 in every slice
     - ``slice 0 entry 4 (set 2, outside the range) filled as a range pass starts: status 01,
       expected 00``. Slices 0, 1, 2, 3, 5 and 7 failed, slices 4 and 6 did not, because there
       the entry was already installed when the pass started.

APB protocol
^^^^^^^^^^^^

The bridge ignores ``apb_penable``. The bench's monitor on ``apb_pclk`` now fails when
``apb_pready`` is high outside an access phase (``apb_psel`` and ``apb_penable``), when an access
is accepted twice, or when a setup phase starts or ``apb_psel`` falls before the previous access
was accepted. Accesses that an APB reset abandons are not counted. A copy of the RTL whose
``apb_pready`` stays high one more ``apb_pclk`` cycle failed ``test=apb`` with::

  ERROR 153217 cycle 138 [apb] apb_pready high outside an access phase (psel 0 penable 0)

The bench's master lowers ``apb_psel`` after every accepted access, so with this master a
second acceptance shows as ``apb_pready`` outside an access phase. The branch that reports a
double acceptance was not seen to fail.

Slice watch
^^^^^^^^^^^

Top 18 holds one term of slice 0's root gate enable at 1 and top 2 raises ``clear_req``
outside an invalidate all. Neither changes a port of the top, so only a check that looks at the
slices can catch them. Sign-off's design check fails a bench that does so. A trial with one
hierarchical reference in ``tb/iotlb_tb.sv`` gave::

  fail bench/inside: 1 places where the bench reaches inside the design: tb/iotlb_tb.sv:1284 dut.g_slice

The watch is therefore in its own file, ``tb/iotlb_slice_watch.sv``, which is bound into the
bench only by the simulator runs of ``tools/sim.mk`` (``make sim`` and ``make sim-verilator``).
Sign-off's bench and mutant checks do not load it, so top 2 and top 18 stay survivors in the
draw. The watch checks two rules that the interface document now states:

* Root clock gate. At every falling edge of ``clk`` it counts, for each slice, the cycles in
  which the slice's ports have been quiet: no valid or credit pulse, every four-phase level
  equal to its acknowledge, every request answered, every walk filled and every credit home.
  Once a slice has been quiet for 64 cycles, its gated clock must have no rising edge. The
  bound covers the only work that can go on behind quiet ports, up to eight queued installs.
  The slowest close seen over the twelve runs was 23 cycles, in both simulators.
* Clear and range handshakes. ``clear_req`` may be high only between the transfer of an
  invalidate all and its ``inv_cpl_valid``, and ``range_req`` only during a range
  invalidation. When an invalidate all completes, every slice must have raised ``clear_ack``
  and both levels must be low again at every slice.

The watch counts the gate stops that it has checked after each kind of command and prints them
at the end of a run. Over the twelve runs of ``make sim``:

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Command before the stop
     - Gate stops checked
   * - Lookup hit
     - 39
   * - Miss, walk and fill
     - 196
   * - Page invalidate
     - 8
   * - Range
     - 158
   * - ID flush
     - 93
   * - ID release
     - 127
   * - Clear (invalidate all)
     - 91
   * - APB access
     - 2,016

The hand-made copies, each run in the simulator:

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Change in the copy
     - Run
     - First error
   * - Top 18 in every slice: bit 21 of ``flush_mask ^ flush_done`` held at 1 in the root gate
       enable
     - ``test=hit_latency``
     - ``slice watch: slice 1 clock ran 64 cycles after its ports went quiet``, at cycle 107,
       and the same for the other slices
   * - Top 2: ``clear_req <= !(state_next == CLEAR)``
     - ``test=hit_latency``
     - ``slice watch: clear_req 11111111 outside an invalidate all``, at cycle 44
   * - ``CLEAR_END`` finishes without waiting for the acknowledges to fall
     - ``test=invalidate``
     - ``slice watch: invalidate all completed with clear acknowledged 11111111, clear_req
       00000000, clear_ack 11111111``, at cycle 637

Run time
--------

Sign-off's bench check (``--only design,bench``) passes all twelve runs, which take 22.3 s in its
build against 16.9 s before. The array run grew from 4.0 s to 7.6 s and the review run from
about 1.0 s to 1.8 s. In the simulator the twelve runs print ``BENCH PASS`` in 41 s with two
threads each. The review run now takes 11,547 cycles and the array run 30,619.

The third round's sign-off runs (``--only design,bench``, ``-j 4``) passed all twelve runs at
both levels. The bench check took 276 s at the top (``build/signoff/tb_bench_top``) and 263 s for
the slice (``build/signoff/tb_bench_slice``), against 234 s at the top before the round
(``build/signoff/tb_bench_top_before``). Most of that is the build. The twelve runs, repeated
one after another from the ``.cmd`` files of those folders, took 20.9 to 30.5 s before and 26.7
to 30.5 s after, because the machine's speed varied between repeats. The cycle counts are the
steadier figure: the array run grew from 30,619 to 36,542 cycles and the other runs are
unchanged. The APB check and the watch add no cycles.

The mutant checks took 1,078 s at the top (``build/signoff/tb_mutants_top``) and 506 s for the
slice (``build/signoff/tb_mutants_slice``)::

  PASS  mutants      2 of 2 items passed, 1078 s
  all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
  control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
  PASS  mutants      2 of 2 items passed, 506 s

with the slice at 26 of 30 and 17 of 20, as before the round.

An earlier version of this record said that every simulator run from unknown register values
ended with exit status 1. That came from the sweep-slot assertion and was fixed at commit
bf4f327 (``runs/reset_xstate_assertion.rst``). With the watch bound in, ``make sim`` passes all
twelve runs with exit status 0 in 40 s on two threads, and ``make sim-verilator`` passes all
twelve in 53 s of runs after a build of about 16 minutes.

Fourth round
------------

``installs_behind_range`` aimed its outside pages at one compare group each but reached two. Each
outside page had one bit of the VPN inverted (VPN[14], [22], [31] or [33]), and ``vpn_at`` keeps a
page in its slice by rewriting VPN[10:8]. For three of the four bits that rewrite moved VPN[9] or
VPN[10] as well, so the page differed in group 1 too, and a compare stuck in one group alone still
found it outside. Sign-off's slice mutant 1 is such a fault: in the mutated netlist of the slice
draw (``mutated.v`` in the mutant check's folder) the mutant's select is ORed into the compare of
VPN[17:9], group 1, of miss entry 4, whose outside page differed in groups 1 and 3.

A copy of the RTL that printed the fills, installs and marks of slice 0, kept outside the
repository, showed why so few entries were tested. A range waits for the walks in flight, so it
starts in the slices only once the last fills are in, and by then all but the last three entries
have installed. Only those three are still open when the range marks, so only their own compare
decides whether they install. In the trial the range marked at 31,110 ns, after entry 5 had
installed and before entry 6.

Changes to ``tb/iotlb_tb_tests.svh``:

* The outside bits are VPN[14], VPN[23] and VPN[32], one in each of groups 1, 2 and 3. Each moves
  the slice fold by VPN[8] alone, which a 2 MB range ignores, so an outside page differs from the
  range in the aimed group only.
* An outside entry takes group 1 + (entry + position) mod 3, where position counts back from the
  entry filled last.
* A second scenario runs for ``late`` 0 to 7 on each pair of slices, with the last three entries
  filled all holding pages just outside the range. Over the eight runs every entry of every slice
  is among the last three once in each group. The first scenario is unchanged apart from the
  outside page's bit.

A hand-made copy of the RTL with group 1 of entry 4 in slice 0 stuck at 1, as in slice mutant 1,
failed the array run in the simulator::

  ERROR ... cycle 29422 [array] slice 0 entry 4 (set 2, outside the range in group 1) filled as a
  range pass starts: status 01, expected 00

The clean RTL passes all twelve runs in the simulator with the watch bound (``make sim``). The
array run grew from 36,407 to 48,378 cycles.

Sign-off's slice checks (``signoff run signoff/iotlb_slice.toml --only design,bench,mutants -j 4
--out build/signoff/tb_mutants_slice4``) passed, and slice mutant 1 is now caught by
``test=array,seed=11``::

  PASS  bench        15 of 15 items passed, 502 s
  PASS  mutants      2 of 2 items passed, 884 s

The slice's draw over all modules went from 26 to 27 of 30 (90%), and the control draw stayed at
17 of 20 (85%). The twelve runs took 32.7 s of Verilator wall time together in that check,
against 30.1 s in the release run of 16953ed, while the machine also ran two timing checks; the
array run took 14.1 s against 10.1 s.

The top's checks (``--only design,bench,mutants -j 4``, ``build/signoff/tb_mutants_top4``) passed
too, with the bench check in 313 s and the mutant check in 1,411 s against 1,078 s in the third
round, on a machine that was also running two timing checks. The top's draws are unchanged at 26
of 30 and 19 of 20, with the same survivors: top 2, 12, 18 and 27, and top 105 in control logic.

Remaining survivors
-------------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Mutant
     - Reason it survives
   * - top 2
     - ``clear_req`` is high outside ``CLEAR`` instead of inside it. No port of the top changes,
       because the slices still clear before ``inv_cpl_valid``. The slice watch catches it in
       the simulator runs, which sign-off's mutant check does not make.
   * - top 12
     - Bit 3 of the VPN of miss entry 1 in slice 1 is held at 1 in the range compare of the
       lowest nine bits (VPN[8:0]). A 4 KB range goes to the owning slice as a page
       invalidate, so every range that reaches the sweep has size 1 to 3 and ignores those
       nine bits. The mutant changes no port while ``scan_en`` is low, and no test can catch
       it. Sign-off's proof for it ended without a result, so the draw keeps it as a survivor.
   * - top 18
     - One term of slice 0's root clock-gate enable is stuck at 1. It only keeps the clock
       running. The slice watch catches it in the simulator runs, which sign-off's mutant
       check does not make.
   * - top 27, slice 2, slice 10
     - Round-robin order of walk requests or installs among waiting entries. The order is free
       and every entry is still served.
   * - top 105
     - An entry may retire while its answer waits in the answer register. The register holds
       the answer by value, so the port sees the same answer.
   * - slice 4
     - A slice clears its valid bits in every cycle while ``clear_req`` is high, not once.
       The first clear already marks every open miss entry not to be installed, and the ports
       stay closed until the acknowledge falls, so the repeats find nothing left to remove.
   * - slice 106
     - ``e3_install_read`` is set during reset. The first edge after reset reloads it, and
       what it feeds is itself reset.
   * - slice 109
     - A second fill for an already filled entry would be accepted. The walker sends exactly
       one fill per walk.
   * - slice 110
     - ``entry_window`` starts at 3 on allocation instead of 0. It has counted down long before
       any walk can return.

Not checked
-----------

The recycle runs for slices 3 and 4 only, and recycles 31 of the 32 IDs, because one PASID
carries the load. The merge trials use one lead of the lookup against the two fills, and the
primary is always the first page held. The range bound is checked only for the three ranges of
the array run, where no ID is flushing. The mutant runs were made once each, with the default
seed of the draw.

Top 12 was checked by hand on a copy of the RTL. With bit 3 held at 1 in the compare of every
miss entry of every slice, all twelve runs passed. With the clean RTL and an assertion that no
range pass is active with size 0 after the reset has acted, all twelve runs passed as well, over
88 range passes (56 of size 1, 24 of size 2 and 8 of size 3). No proof of that rule was run.

The watch catches top 2 and top 18 only in the project's simulator runs. The copies that showed
it were run in the simulator only, and top 18 was changed in every slice rather than in slice 0
alone. In sign-off's Verilator the watch was seen to pass on the clean RTL but not to fail. The
64-cycle gate bound is a rule added for this check, and the runs came within 23 cycles of quiet
ports. Lookup hits are followed by few checked stops (39), because most idle stretches follow a
walk as well. The branch of the APB monitor that reports a second acceptance was not seen to
fail. In ``installs_behind_range`` only the last three entries filled are still open when the
range marks, in the trial runs, and the fourth round's scenario rests on that: if a slice
installed faster, fewer entries would be tested, and the bench would not notice. Group 0 of the
range compare is never tested, because no range that reaches a slice compares it.
