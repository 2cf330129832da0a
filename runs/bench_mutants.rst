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

Change
------

A twelfth run, ``+test=array +seed=11``, is added to ``design.json`` and
``designs/iotlb_slice.json``. Every check in it is made at the ports against the specification
and the reference page tables. The RTL is unchanged and no earlier check was relaxed.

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
compiler builds in reasonable time.

Results
-------

The new run passes on the current RTL, and so do the other eleven. With the flags of
``tools/sim.mk`` the twelve runs take about 37 s in the simulator, 7.4 s of them for the new run.
Sign-off's own build took 16.9 s for all twelve (4.0 s for the new run). The bench's C++ takes
about 10 minutes to compile.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - Draw
     - Bar
     - Before
     - After
   * - Top, all modules
     - 26 of 30
     - 20
     - 22
   * - Top, control logic
     - 14 of 20
     - 13
     - 18
   * - Slice, all modules
     - 26 of 30
     - 16
     - 25
   * - Slice, control logic
     - 14 of 20
     - 16
     - 17

The control draws now pass for both levels. The draws over all modules still fail::

  FAIL  mutants      1 of 2 items passed, 1244 s
          fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent, 1 set aside)
  FAIL  mutants      1 of 2 items passed, 737 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The first is the top and the second the slice. The new run caught top mutants 5, 11, 94, 98, 101,
102 and 107, and slice mutants 0, 3, 6, 11, 12, 15, 17, 19, 27 and 98. For example, mutant 11
(bit 42 of the way 3 data write stuck at 0 in slice 2) ended with::

  ERROR ... [array] port 3 tag 3bc pasid 81003 vpn ab9575803 access 0001 accepted at 8398:
    seen status 00 ppn 4c4fb2c03 perm 7 attr 1 size 1; expected (version 1..1) translation ...

Remaining survivors
-------------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Mutant
     - Reason it survives
   * - top 2
     - ``clear_req`` is high outside ``CLEAR`` instead of inside it, so the slices clear on its
       rise as the unit leaves ``CLEAR``. That is still before ``inv_cpl_valid``, and the
       lookups taken at completion walk as they should.
   * - top 3
     - One pseudo-LRU node of one set is stuck. That set's access orders never made the other
       child of that node the victim. A second eviction round per set would reach it.
   * - top 12, slice 1
     - The range compare of a miss-queue entry. An invalidation acts only after the block has
       drained, so no entry is open when the compare matters.
   * - top 18
     - One term of the slice's root clock-gate enable is stuck at 1. It only keeps the clock
       running.
   * - top 23, 29
     - A merged entry copies the fill bus instead of its filled primary. This shows only when a
       lookup merges into a primary whose fill has arrived while another fill is on the bus.
       No test times that for every entry of every slice yet.
   * - top 26
     - One covered bit of one slice's sweep toggles, so that slice can report a flush done
       early. The stale entry is seen only if that slice sweeps later than the others and the
       same ID is then given to a PASID that looks up the same page. No test sets that up.
   * - top 27, slice 2, slice 10
     - Round-robin order of walk requests or installs among waiting entries. The order is not
       specified and every entry is still served.
   * - top 104
     - The clock gate of one set is always open, so that set also takes the valid and
       pseudo-LRU writes of other sets. In this run its state still agreed with the model at
       every check. Like top 3, it would need more eviction rounds.
   * - top 105
     - An entry may retire while its answer waits in the answer register. The register holds
       the answer by value, so the port sees the same answer.
   * - slice 4
     - A slice clears its valid bits in every cycle while ``clear_req`` is high, not once.
       The ports are closed for the whole clear.
   * - slice 24
     - Sweep passes start with nothing to sweep. They only take free slots, and the workload
       still measured 3,426 lookups per 1,000 cycles.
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

Only one pseudo-LRU victim per set is checked after the fifth page, so a stuck node in a single
set is caught only when that set's order makes the other child the victim. A second and third
eviction round would cost about 2,100 cycles each. No test merges a lookup into every miss-queue
entry after its primary's fill with another fill on the bus. No test recycles each of the 32
context IDs while one slice sweeps behind the others. The mutant runs were made once each, with
the default seed of the draw.
