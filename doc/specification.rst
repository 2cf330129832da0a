==============================
Auckland-IOTLB specification
==============================

Auckland-IOTLB is the translation cache of a data-center GPU's
shared-virtual-memory IOMMU. Four clients send it a PASID and a 36-bit
virtual page number (VPN), and it returns a physical page number (PPN) with
permissions and attributes. It is built on ASAP7 for a 900 MHz core clock as
one top level, ``iotlb_top``, and eight copies of one hardened slice,
``iotlb_slice``. The GPU carries one block per die.

The top compresses each 20-bit PASID into a 5-bit context ID, spreads the
requests over the slices by a hash of the VPN and returns the answers. Each
slice is a 256-set TLB of ``WAYS`` ways (4 are planned, 3 to 5 are legal)
with its own miss queue and sweep engine. Each way of a slice takes two
``fakeram_256x64`` macros, one for tags and one for data, so the block holds
64 macros. The ports, word layouts, registers and ordering rules are given in
the Auckland-IOTLB interface document, and the hand-off to the chip in the
Auckland-IOTLB integration notes.

Levels and units
================

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Level
     - Function
   * - ``iotlb_port_in``
     - top
     - Input register and skid register of each translation port, so that
       ``trN_req_ready`` comes straight from a flop
   * - ``iotlb_ctx``
     - top
     - Context-ID compressor: PASID hash, table of 8 sets by 4 ways in flops,
       four lookups and at most one allocation per cycle, ID states
   * - ``iotlb_req_xbar``
     - top
     - Two-entry issue window per port, one round-robin arbiter per slice
       over the four ports and the invalidation unit, request credits
   * - ``iotlb_rsp_xbar``
     - top
     - Landing buffer of four entries per slice, oldest-first choice per
       port, port output register
   * - ``iotlb_ptw_if``
     - top
     - Walk buffer of two entries per slice, arbiter, PASID look-up by
       context ID, walker credits, link handshake, fill routing by miss ID
   * - ``iotlb_inv``
     - top
     - Drains the block and then turns each invalidation into clears,
       context removals, page operations or range sweeps
   * - ``iotlb_apb``, ``iotlb_cdc``, ``iotlb_regs``
     - top
     - APB slave, register crossing to the core domain, registers
   * - ``iotlb_slice_in``
     - slice
     - Request queue of four places (the input register and three behind
       it) and the slot arbiter
   * - ``iotlb_slice_pipe``
     - slice
     - SRAM read, tag compare, way mux, hit and miss decision, pseudo-LRU
       update
   * - ``iotlb_slice_state``
     - slice
     - Valid bits and pseudo-LRU bits in flops, gated per set
   * - ``iotlb_missq``
     - slice
     - Miss queue of eight entries with fill storage, merging, walk requests
       and installs
   * - ``iotlb_sweep``
     - slice
     - Sweep over the 256 sets for flushing context IDs and for ranges
   * - ``iotlb_sram_256x64``, ``iotlb_clock_gate``, ``iotlb_sync``,
       ``iotlb_reset_sync``, ``iotlb_reset_clocked``
     - both
     - Wrappers for the SRAM macro, the clock gate, the synchronizer and the
       reset synchronizers, one asserting at once and one at a clock edge

The slice is instantiated without parameter overrides and does not know its
own index. The top adds the slice number to every miss ID.

Storage in a slice
------------------

The set index is VPN[7:0]. The slice is chosen by an XOR fold of VPN[35:8]
into three bits (``slice_of`` in the package): bit i of VPN[35:8], counting
from VPN[8], goes to fold bit i mod 3. The tag stores VPN[35:8], so slice,
set and tag together give the whole VPN. Large pages are installed as 4 KB
entries with their page size recorded.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Store
     - Contents
   * - Tag macro of way w
     - Page size [34:33], context ID [32:28], VPN[35:8] in [27:0], upper
       bits zero
   * - Data macro of way w
     - Attributes [43:40], permissions [39:36], PPN [35:0], upper bits zero
   * - Valid flops
     - 256 x ``WAYS``
   * - Pseudo-LRU flops
     - 256 x (``WAYS`` - 1), tree pseudo-LRU per set

Each way holds 2,048 entries across the eight slices.

Lookup pipeline
===============

A hit passes through eight registers, E0 to E7. Each row names the register
that a request reaches at that clock edge, and the work done in the cycle
before it.

.. list-table::
   :header-rows: 1
   :widths: 7 25 15 53

   * - Edge
     - Register
     - Place
     - Work in the cycle before
   * - E0
     - Port input register
     - spine centre
     - Port pins to the register
   * - E1
     - Issue window
     - spine centre
     - PASID hash, match in the four ways of the context set, VPN hash to
       the slice
   * - E2
     - Slice input register (request queue, bypassed when empty)
     - slice, port edge
     - Round-robin grant per slice, transport of up to 350 um along the
       spine
   * - E3
     - SRAM address, inside the macros
     - slice
     - Slot arbitration, set index, wire to the macro row
   * - E4
     - Hit register
     - slice
     - SRAM read, tag compare in every way, valid bits, way mux
   * - E5
     - Slice response register
     - slice, port edge
     - Permission check, response format, transport to the port edge
   * - E6
     - Landing buffer
     - spine centre
     - Transport of up to 350 um back along the spine
   * - E7
     - Port output register
     - spine centre
     - Choice of the oldest entry for the port among all landing buffers

The slice's request pins are driven combinationally from the top's issue
window flops through the grant mux, and every slice output comes from a flop.
The top captures every slice output in a register at the spine, so it sees
slice outputs one cycle late. Each slice has four request credits, four
landing-buffer credits and two walk credits. The slice spends a returned
landing-buffer credit in the cycle that it reaches the slice's input
register, and the top spends a returned request credit in the cycle that it
is registered, so the response credit loop is six cycles and the request
credit loop three.

Hit latency
-----------

If a request is accepted on port N at clock edge t (``trN_req_valid`` and
``trN_req_ready`` both high at that edge), its response is first visible,
with ``trN_rsp_valid`` high, after edge t + L. For an uncontended hit L is 7.
The limit is 8, top input register to top output register. The spare cycle is
kept for a transport register and is used only with a timing report that
shows the need.

An uncontended hit is a request whose PASID is active in the context table,
whose page is valid in its slice with permissions that allow the access,
whose port has ``trN_rsp_ready`` high, and which meets no other request,
fill, sweep slot or invalidation on its way. The testbench prints
``FIGURE hit_latency_cycles N``, where N is the largest L over the
uncontended hits of its directed hit run.

Inside the slice, a lookup captured at the slice's request pins at edge t,
with an empty queue, no competing slot and a hit, raises ``rsp_valid`` after
edge t + 3.

Lookup rate
-----------

The block must sustain three lookups per cycle with uniformly spread
addresses while sweeps run. The testbench prints
``FIGURE lookups_per_kcycle N``, where N is the number of responses
delivered at the four ports (valid and ready high at one edge), of any
status, times 1,000, divided by the length of the window in cycles and
rounded down. The window lasts at least 10,000 consecutive cycles. During it
every port offers a request in every cycle and holds ``trN_rsp_ready`` high,
the VPNs are spread uniformly over the slices and sets, and new PASIDs
arrive often enough that at least one context ID is flushing, with every
slice sweeping for it, during at least 90% of the window. The testbench
measures that share by sampling ``STATUS``. The goal is at least 3,000.

Simple cycle models of the request side gave 3.7 to 3.8 lookups per cycle
with the two-entry issue windows and a sweep taking one slot in four, and
3.79 with the landing buffers on the return path. Those models left out the
credit loop of the landing buffers. The reference model, a cycle model of
the pipeline with its boundary registers, predicts the rate for the
testbench's own workload.

With three landing entries and three request places per slice, as first
planned, the testbench's workload measured 2,523 lookups per 1,000 cycles,
below the goal, and the reference model agreed. A credit then came back to
the slice seven cycles after its lookup took it, so three credits carried at
most 0.43 lookups per cycle in a slice against a demand of about 0.47. The
sweep was not the limit. The credit counts and loops above are the fix, and
an RTL-level cycle run with them gave 3,350 lookups per 1,000 cycles, and
3,290 with sweeps running. The testbench's own figure replaces these.

Agreement with the reference model
----------------------------------

The block is accepted when the testbench's hit latency and lookup rate are
those of the reference model for the same workload. ``make
check-model-figures`` reads ``FIGURE hit_latency_cycles`` and ``FIGURE
lookups_per_kcycle`` from the simulator's logs of the ``hit_latency`` and
``workload`` runs, runs the model with the workload's seed and churn
interval, and fails when the hit latency differs at all or the rate differs
by more than 42 lookups per 1,000 cycles. A log that the check cannot read,
or whose run did not pass, fails it.

The hit latency is a count of registers, which the model holds one for one,
so it must match exactly. The rate tolerance covers only what the model
leaves out:

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Left out
     - Effect on the rate
     - Allowance
   * - The bench's sequence of walker latencies. The model draws its own,
       over the same 16 to 24 cycles.
     - Over 20 walker sequences (``python3 model/iotlb_model.py spread``)
       the model's rate has a standard deviation of 9.4 per 1,000 cycles.
       The bench's figure and the model's are two independent draws, so
       their difference has a deviation of 9.4 x 1.41 = 13.3, and three
       deviations give 40.
     - 40
   * - The ends of the window. The bench closes it on its ``STATUS``
       polling (10,044 cycles in its run), and the model after exactly
       10,000.
     - At most the four responses of one cycle at each end, under 1 per
       1,000 cycles
     - 1
   * - Rounding down, in both
     - Under 1 per 1,000 cycles
     - 1

Everything else that sets the rate is in the model: the port and issue
buffers, the wait of a new PASID for its context ID, the credit
counts and loops, the slot arbitration with the sweep and installs, and the
landing-buffer choice. A change in one of them changes the design, so the
tolerance does not cover it.

Slot arbitration
----------------

A slice's SRAM macros do one access per cycle, called a slot. The slot
arbiter gives it to the first of these that has work:

#. The sweep, when it has been refused three slots in a row.
#. The write slot of an install whose read slot has been granted.
#. The read slot of an install, from a miss-queue entry that holds its fill.
#. The head of the request queue (a lookup or a page invalidate), but only
   while the miss queue has room for every lookup in the pipeline and a
   landing-buffer credit is free for it.
#. The sweep.

The sweep therefore gets at least one slot in four, and a miss never needs a
replay. One install runs at a time, and only an owed sweep slot can come
between its read and write slots. The sweep clears only valid bits, so the
way that the read chose stays the right one. A page invalidate needs neither
miss-queue room nor a credit. Answers leave the slice one per cycle through
the E5 register, and pipeline hits go ahead of answers from the miss queue.
The miss queue holds its next answer in a register of its own, loaded one
cycle after the fill is recorded, so the E5 mux sees only flops. Each lookup reserves a landing-buffer
credit when it takes its slot, so a hit never reaches E5 without one. An
answer from the miss queue takes a credit only when one is free after those
reservations, and a lookup is admitted only while a credit is free for it
and, if an answer is held in that register, one more is left for the answer,
so a stream of hits cannot starve the miss queue. Free miss-queue entries are counted the
same way against the lookups in E3 and E4.

Permissions
-----------

An access is allowed when (access AND NOT permissions) is zero over the four
bits (read, write, execute, privileged). A hit whose stored permissions do
not allow the access is treated as a miss. It walks, and the walk's fill
rewrites that way, or the walk faults and the entry stays as it was.

Misses and fills
================

Each slice has a miss queue of eight entries. Each entry holds one request
(port, source tag, context ID, VPN and access type), its state and room for
its own fill. A lookup that misses takes a free entry. If an open entry has
the same context ID, VPN and access type, the new entry is merged into it
and sends no walk. Otherwise the new entry is a primary and sends a walk
request to the top with its entry number, once it holds a walk credit.

The top forwards walk requests to the walker with the PASID looked up from
the context ID and a 6-bit miss ID made of the slice number and the entry
number. The walker answers each walk with exactly one fill, in any order. A
fill is always accepted and is stored in its miss-queue entry, so the walker
link never needs backpressure and no fill can be lost.

An entry with its fill installs it in two slots. The read slot reads the tags
of the set, and the write slot writes the tag and data macros of one way,
chosen in this order:

#. the way that already holds the page (same context ID and VPN), which is
   rewritten, so the set never holds two copies,
#. otherwise the lowest-numbered invalid way,
#. otherwise the pseudo-LRU victim.

An install points the set's pseudo-LRU bits away from the installed way, and
a hit does the same for the hit way. A faulted fill is never installed. The
not-to-install mark and ``flush_mask`` are checked when the way is chosen,
and an entry refused then writes nothing. A mark or flush that reaches the
entry after that is caught at the write, which then clears the chosen way's
valid bit, so a flush, clear or page invalidate that reaches the entry while
the install is under way still stops it. A clear wins over an install or hit
write of the valid bits at the same edge.

An entry is answered but not installed when its fill carries the fault bit,
when its context ID is flushing, or when the entry has been marked not to be
installed. A fault is answered with status fault and zero PPN, permissions,
attributes and page size. The primary and every entry merged into it get the
same answer.

A miss entry answers its requests, one per cycle, from the cycle after its
fill has arrived, and it stays in the queue until its install has been written. A
clear marks every entry still in the queue not to be installed, answered or
not. A page invalidate or a range sweep marks every such entry of its
context ID whose page it covers. The write slot checks that mark. An install that comes after an invalidation's drain therefore cannot
bring back a translation that the invalidation removed.
It is freed when every request is answered, its install is written or
refused, and its open window has ended.
An entry stays open to merging until three cycles after its install write,
so a lookup that read the set just before the write finds the entry still
open and takes the fill's result, instead of walking again. An entry
answered without an install stays open until its own request is answered. The merge
decision is made one cycle after the set is read, and with that timing the
pipeline model passes even with no open window, so the three cycles are
margin. A faulted entry, or one not installed because its context ID is
flushing, still takes merges of the same access type while it is open. An entry
that is closed to merging by a page invalidate or a clear is never joined,
and a lookup that would have joined it takes a new entry and walks.

The outcomes where a lookup meets a fill, a merge or a sweep are listed in
the interface document, section Where requests meet.

Context IDs
===========

The context table gives each active PASID a 5-bit context ID that does not
depend on its place in the table. The table has 8 sets of 4 ways. Each entry
holds a valid bit, a pending bit, the PASID and the ID, and each set has
tree pseudo-LRU bits. The set is an XOR fold of the PASID into three bits
(``ctx_set_of`` in the package), in which bit i of the PASID goes to fold
bit i mod 3. All four ports look up the table in every
cycle, and at most one entry is allocated per cycle.

Every ID is free, active or flushing.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - From
     - To
     - When
   * - free
     - active
     - A pending entry takes the ID
   * - active
     - flushing
     - Its entry is evicted, or its PASID is invalidated
   * - flushing
     - free
     - Every slice reports done for it, no issue window or crossbar
       register at the top holds it, and at least 4 cycles have passed
       since a request carrying it last left the top for a slice

A PASID that is not in the table is entered at once as a pending entry, and
later requests for it wait on that entry instead of allocating again. If its
set is full, the pseudo-LRU way among those that are not pending is evicted
and its ID becomes flushing. If every way of the set is pending, the request
waits in its issue window until one of them is bound. A pending entry takes
a free ID as soon as one exists. The order in which several pending entries
get IDs is free. Because there are exactly as many IDs as entries, the free
and flushing IDs always number at least as many as the pending entries, so a
pending entry always gets an ID once a flush ends. All 32 contexts can stay
resident, and no context is recycled except by eviction or invalidation.

A new entry takes the lowest-numbered empty way of its set. Every lookup
that matches an entry and every allocation touches that way. The touches of
the cycle that ends at edge E update the set's tree at E + 1, one edge late
to keep the tree off the match path. Each node then points away from the
touched side, and a node whose two sides were both touched in that cycle
keeps its value, so the order of several lookups of one set in one cycle
does not matter. An eviction follows the tree from its root and takes the
other side at a node whose chosen side holds no way that is not pending.

A request whose context is pending waits in its issue window, and the other
entry of that window may pass it. A port stalls only when both of its
window entries wait. Requests to one slice leave a port in the order of
acceptance among those that hold their context IDs, and a request that still
waits for its ID may be passed by any younger request of its port.

The ID-to-PASID map keeps the PASID of a flushing ID until the ID is
released, because a walk that carries the ID can still be waiting to leave
the top.

Releasing a flushing ID
-----------------------

The top drives ``flush_mask[id]`` to every slice as a level while the ID is
flushing. A slice computes ``flush_done[id]`` again in every cycle. It is
high while the mask is high, a full sweep pass that started after the slice
first saw the mask has covered all 256 sets, and no entry of its request
queue, pipeline or miss queue holds the ID. It therefore falls while the mask
is still high when a late request with the ID arrives, and rises again when
that request has left. It also falls in the cycle after the slice sees the
mask low, and only that fall acknowledges a release. The top releases
the ID under the three conditions of the table above and lowers the mask.
It raises the mask for that ID again only after the mask has been low for at
least 4 cycles and it has seen ``flush_done[id]`` low at every slice. A
slice clears its sweep state for an ID in every cycle in which it sees the
mask low, and the 4 cycles cover the spine register, the slice's input flop
and one edge. Without that minimum, ``flush_done[id]`` could be low because a
request holds the ID rather than because the slice saw the mask fall. The
slice would then keep its old sweep state, report done for the new flush
without a pass, and leave the previous owner's entry valid under the ID.

The top also keeps a 32-bit mask of the IDs held in its issue windows and
crossbar registers. A request that left the top at edge t is counted in a
slice's done report from edge t + 1, which reaches the release logic through
the slice's output flop and the top's input register. The release therefore
waits at least 4 cycles after the last request with the ID left the top.

A slice takes a flushing ID into its sweep at the next pass start. It drops
the ID from a pass under way in the cycle after it sees the mask low, which
is before any request under the reused ID can reach it, so the sweep never
clears an entry of the ID's new PASID.

Churn rate
----------

A new context needs a free ID. With A active contexts, S = 32 - A IDs are
spare, and at any time F = S - (flushing IDs) of them are free. A flushing
ID is held for the flush time T, from the moment it starts flushing until it
is released. It joins the next pass in each slice and then needs one full
pass, so T lies between one and two passes and is about 1.5 passes on
average. A pass covers 256 sets at the sweep's share s of the slice's slots:

.. math::

   T \approx 1.5 \times \frac{256}{s}

If new contexts arrive at a rate of r per cycle, each evicting an old one,
about r x T IDs are flushing on average, so allocations find a free ID
without stalling a port while

.. math::

   r < \frac{S}{T} = \frac{(32 - A)\, s}{384}

A burst of up to F new contexts is taken at once. Every eviction counts as an
arrival, including those caused by PASIDs that share a context set.

The testbench's saturated workload keeps four PASIDs in steady use and
brings in a new PASID every 128 cycles, spread over four context sets that
stay full, so A is about 20 and S about 12. At the RTL-level rate of about
3.3 lookups per cycle, each slice serves about 0.42 lookups per cycle and the
installs of the churned contexts take about 0.01 of its slots. The sweep
then gets s of about 0.57, so one pass takes about 450 cycles and T is about
670 cycles. The block then sustains about 18 new contexts per 1,000 cycles
without a stall, more than twice the workload's 7.8, and about 5 IDs are
flushing at a time. At the sweep's guaranteed share of one slot in four, T
can reach 2,048 cycles and the sustained rate falls to about 6 per 1,000
cycles, below the workload's, so the workload relies on the sweep getting
the slots that lookups leave free. These figures are estimates until the
testbench measures them.

Sweeps
======

Each slice has one sweep pointer over its 256 sets. In each slot that it
gets, the sweep reads the tag macros of one set and clears the valid bits of
the ways whose context ID is in the current pass's flush set, or that match
the active range (the range's context ID, and the VPN inside the range). A
pass starts when something is to be swept and none is under way. IDs that
become flushing during a pass join the next pass. The valid and pseudo-LRU
bits are flops, so a clear takes effect at the end of the sweep's slot and is
seen by any lookup that reads the set in a later slot.

A range covers 2^(9 x size) pages, aligned, where size is 0 (4 KB), 1
(2 MB), 2 (1 GB) or 3 (512 GB). A VPN is inside the range when its bits above
the lowest 9 x size bits equal those of the range's VPN.

Invalidations
=============

Invalidations arrive one at a time on a valid/ready link. When one is
accepted, the invalidation unit closes the request acceptance of every port
and its own, and waits until every translation request accepted at or before
that edge has been delivered at its port. No miss is then outstanding, so no
earlier walk can install over the invalidation and no later request can
merge into an earlier walk. Then it acts:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Type
     - Action
   * - All (0), reserved (3)
     - ``clear_req`` to every slice, which clears every valid bit and marks
       every open miss entry not to be installed. The context table is kept.
   * - PASID (1)
     - The PASID's context entry is removed and its ID becomes flushing. A
       PASID that is not in the table needs nothing.
   * - PASID and range, size 0
     - A page invalidate operation goes through the request crossbar to the
       owning slice with the PASID's context ID, and the unit waits for
       ``inv_done``. It clears the matching ways and marks matching open
       misses not to be installed and closed to merging.
   * - PASID and range, size 1 to 3
     - ``range_req`` to every slice, and the unit waits for every
       ``range_ack``, each of which follows a full pass that started after
       the request rose.

A range invalidation for a PASID that is not in the table needs nothing,
because no entry can be hit under its old ID. Then the unit pulses
``inv_cpl_valid`` and reopens the ports. A PASID invalidation completes
without waiting for the sweep, because the PASID can no longer reach its old
ID. Because the ports are closed while the unit acts, no lookup runs during
a range sweep, and the sweep takes every slot. A range invalidation
accepted with no request outstanding and no sweep under way therefore
completes within 288 cycles of its acceptance: one pass of 256 sets at a set
a cycle, and at most 32 cycles for the context look-up and the handshakes
across the spine. Every other type completes within 32 cycles under the same
conditions.

Every command from the top to a slice is either a level held until the slice
acknowledges it (clear, range, flush mask) or a valid that opens the slice's
root clock gate in the cycle that it arrives (request, fill, credit), so no
command is lost to a stopped clock.

Resets
======

The core domain is reset by ``rst_n`` and the APB domain by
``apb_presetn``. Both are asserted asynchronously from outside and are
synchronized inside their own domain by a two-stage reset synchronizer
(``iotlb_reset_sync``), whose output asserts at once and releases after two
edges. Its ``scan_mode`` bypass is built from instantiated kit cells,
because a synthesized mux added a consensus term through which the raw reset
pin reached every flop. Every other flop uses the synchronized reset
synchronously, because the kit's scan flops have no asynchronous reset. A
flop that its reset does not clear never takes its data or enable from a
synchronizer's output, because that output falls between edges and would
reach the flop inside its setup window. The APB bridge's ``start`` raises
the crossing's request and loads the request word, so the bridge takes its
reset from a synchronizer of its own (``iotlb_reset_clocked``), whose second
stage has no clear. Its output falls at the first edge in reset and rises at
the same edge as ``iotlb_reset_sync``'s output. Only ``apb_pready`` takes the
output that asserts at once. The synchronized core reset is registered again
in the spine opposite each slice before it enters the slice. The reset is ORed into every clock-gate enable, and the slice's root
gate is open while the reset is asserted, so the reset reaches every flop.

No port accepts a transfer while the logic behind it is in reset. Every ready
output (``trN_req_ready``, ``inv_req_ready``, ``apb_pready``) is forced low
by its domain's reset synchronizer output, which asserts asynchronously, so
no transfer completes on the edge where the reset is first seen. After the
release, each slice leaves reset two edges after the top, because of the
spine register and the slice's own reset register. A request accepted at the
first edge after the release reaches its slice at the third edge, which is
the first at which the slice runs.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Reset
     - Minimum length
     - What it must cover
   * - ``rst_n``
     - 32 ``clk`` cycles
     - The spine register and the slice's own reset register take two edges,
       then one edge reaches every flop, whose clock gates the reset has
       opened. The longest need is the register crossing. The core side's
       ready flag must stay low longer than the APB side takes to see it,
       which is three ``apb_pclk`` edges with a metastable first sample plus
       two ``clk`` cycles, about 32 ns. The flag stays low for the reset
       length plus about two ``clk`` cycles, so at least 27 cycles are
       needed, and 32 cycles (35.6 ns) leave 4 ns. They also cover the
       walker's reaction of at most 16 cycles to the fall of
       ``ptw_link_req``.
   * - ``apb_presetn``
     - 4 ``apb_pclk`` cycles
     - The bridge needs two ``apb_pclk`` edges in reset, the first for its
       own synchronizer to fall and the second to clear its flops. At power-up the
       crossing's flags are known only once the core reset has cleared the
       core side, which the APB side sees three ``apb_pclk`` edges after the
       core reset's first ``clk`` edge. Four cycles and the release cover
       this when both resets are asserted together.

A core reset shorter than its minimum is not supported. At power-up, ``rst_n`` must be asserted no later than
``apb_presetn``, because the crossing's synchronizers and request flop are
not cleared by the APB reset.

A core reset alone clears every context, TLB entry, queue and credit count in
the top and in every slice. Requests that have not been answered are dropped
without a response. The walker link goes down and restarts its handshake,
the walker discards its earlier work, and the credits start again from zero.
The APB domain keeps running, and an APB access during the core reset
completes with an error. After the reset, the core side becomes ready only
once it has seen the request of any earlier access low, so a request raised
before the reset is never served. Register values are those after reset.

An APB reset alone resets the APB bridge only. A handshake that is under way
runs to its end and its answer is discarded. The core domain keeps running,
and the core registers keep their values.

The effect of each reset on each link in the middle of a transfer is given
in the interface document, section Resets at the ports.

Walker link across a core reset
-------------------------------

The walker link has a four-phase handshake. ``ptw_link_req`` falls
asynchronously as soon as the core reset asserts. After the reset ends, the
block waits until it sees ``ptw_link_ack`` low and then raises
``ptw_link_req``. The walker discards all earlier work, raises
``ptw_link_ack``, and only then sends its credits. The block ignores credits
and fills while ``ptw_link_ack`` is low, and counts them from the first edge
at which it sees the acknowledge high, so credits sent right behind the
acknowledge are not lost.

The walker must react to every change of ``ptw_link_req`` within 16
``clk`` cycles, and must send no credit or fill after it has seen the
request low. The 32-cycle minimum core reset then covers that reaction and
the paths both ways, so everything that the walker sent before it saw the
request fall has reached the block before the block raises the request
again. Otherwise a short reset could let the block take an acknowledge rise
from before the reset as the new acknowledge, and count its old credits. A
walk issued before the reset can then never answer a miss ID that has been
reused.

Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 15 15 35 35

   * - Clock
     - Port
     - Mode ``func``
     - Mode ``shift``
   * - ``clk``
     - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
   * - ``apb_pclk``
     - ``apb_pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

Only the two modes exist. Capture uses the functional constraints. The only
paths between the domains are the register crossing and the reset
synchronizers, which are bounded to one core clock period and have no hold
check.

The core clock enters at the middle of the north edge and runs as a balanced
trunk down to the spine, then east and west to the eight slice clock pins and
the top's own register groups. Each slice gates its whole tree with one root
clock gate at its clock pin. The gate is open when the slice has work:

* a valid or credit pulse at its inputs (``req_valid``, ``fill_valid``,
  ``rsp_credit``, ``walk_credit``),
* a four-phase level that differs from its acknowledge (``clear_req`` and
  ``clear_ack``, ``range_req`` and ``range_ack``, each ``flush_mask`` bit and
  its ``flush_done`` bit),
* anything held inside it (request queue, pipeline, miss queue, sweep, an
  answer waiting to leave),
* an output pulse flop that is high (``req_credit``, ``rsp_valid``,
  ``walk_valid``, ``inv_done``), so that a pulse is never held as a level,
* a landing-buffer or walk credit that has not come back,
* the reset, either at the ``rst_n`` pin or in the slice's own reset
  register, so that the gate passes both the edge that resets the slice and
  the edge that releases it.

The input terms reach the gate's enable in the cycle before the edge that
captures the command, so that edge already passes the gate. Counting
outstanding credits as work keeps the gate open until every credit is home,
so no credit is lost to a stopped clock. It also keeps the slice's clock
running while a client holds back a response, which costs idle power only
while a port is stalled. Below the root gate, every
set's valid and pseudo-LRU bits, every miss-queue entry and every pipeline
stage have their own gates. At the top, the landing buffers and issue
windows are gated per entry. Every gate is an ``iotlb_clock_gate``, whose
test enable is ``scan_en``.

The targets are 595 ps insertion delay and 100 ps skew across the whole
block, measured flat on the routed layout by the project's own script,
every slice included. About 300 ps is taken by the top's trunk and about
250 ps inside a slice, which leaves 45 ps of margin. The top balances its
own registers to the slices' internal latency. The SRAM clock pins are hung
on the register tree after the tree is built.

The root gate is clocked about 250 ps earlier than the slice's registers, so
the enable terms that come from the slice's input pins have that much less
time than the data beside them (see Slice port budgets).

Floorplan
=========

Slice
-----

The slice is a 1.6:1 rectangle at 53% utilization, counting cells, taps and
macros over the core. The plan sized it from a first estimate of its area:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Area
   * - Standard cells, about 22,000 at about 0.15 um2
     - 3,300 um2
   * - Eight macros of 16.72 x 42.00 um
     - 5,618 um2
   * - Core at 53%: (3,300 + 5,618) / 0.53
     - 16,800 um2
   * - Width sqrt(1.6 x 16,800) by height width / 1.6
     - 164 x 102 um

The first synthesis (``WAYS`` = 4) set the outline with the same rule:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - Standard cells, 15,014 with 3,575 flops
     - 2,066 um2
   * - The same with every flop replaced by its scan twin
     - 2,440 um2
   * - Eight macros
     - 5,618 um2
   * - 2,326 tap cells of 0.029 um2
     - 68 um2
   * - Core at 53%
     - 15,332 um2

At 1.6:1 that core would be 156.8 um wide, less than the macro row needs.
The eight macros stand in one row along the back (north) edge of the core.
The tag and data macros of each way form a pair, the tag macro in MY on the
left and the data macro in R0 on the right, whose M4 pins face one shared
6 um channel, so the row is 4 x (2 x 16.72 + 6) = 157.76 um wide. The core is
therefore widened to the row. Its height is a whole number of eight rows
(2.16 um), which puts the macros' M4 pins on the M4 track grid, chosen so
that the die is 1.6:1 within 0.5%. Utilization must then stay within 1% of
53%.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Dimension
     - Value
   * - Core, 45 groups of eight rows high
     - 157.788 x 97.200 um
   * - Die, with a 2.16 um margin on every side
     - 162.108 x 101.520 um (1.597:1)
   * - Utilization, from the first placement's cell area
     - about 53.7%

The first placement used a core 99.360 um high, which gave a die of
162.108 x 103.680 um (1.564:1) at 52.7%.

Because the row fills the core's width, neighbouring pairs stand back to
back, where neither macro has pins. Every macro keeps a 1 um halo free of
rows. Only R0 and MY are used, so the macros' M4 supply straps stay
horizontal. The channels also take the hold buffers that the SRAM inputs
need, about five per input and about 175 um2 in all. The tag compare of each
way sits under its pair, and the way mux with the valid and pseudo-LRU flops
sits between the row and the port edge.

All 366 signal pins sit on the long edge that faces the spine, the south
edge in the slice's own frame, on M5 at a pitch of 0.336 um. M5 is the
vertical layer that meets that edge, while M4 and M6 run along it. The clock
pin is at the middle of the edge. West of it stand, from the west end
inwards, the scan and reset pins, the sweep and flush pins (``clear_*``,
``range_*``, ``inv_done``, ``flush_*``) and the request pins. East of it
stand the response, fill and walk pins, in the spine's order.

If the final RTL grows, the floorplan script computes the outline again from
the new netlist by the same rule. The row holds three or four ways. With
``WAYS`` at 5 the ten macros take two rows of pairs, three flush with the
north edge and two below them at the side edges. A trial gave a core of
171.936 x 108.000 um at 53.8%, and that floorplan would be reviewed again
before the outline is frozen.

Top
---

Slices 0 to 3 stand in the north row in R0, west to east, and slices 4 to 7
in the south row in MX, so that every port edge faces the spine. Adjacent
slices in a row are 10 um apart, within the 12 um limit on channels, and
each row is flush with its die edge. The spine between the rows holds all
top logic and is not a channel.

The spine is first sized from its wiring. About 1,000 wires run along it
through its centre on M4 and M6, whose pitches of 48 nm and 64 nm give about 1,170
and 875 tracks in 56 um, so the demand takes about half of the tracks and
leaves the rest for the spine's own logic. The width is then set from the
global-route congestion map.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Dimension
     - Plan
     - Layout
   * - Slice
     - 164 x 102 um
     - 165.888 x 103.680 um
   * - Channel between slices
     - 10 um
     - 10.032 um
   * - Spine
     - 56 um
     - 56.160 um
   * - Die width, 4 slices and 3 channels
     - 686 um
     - 693.648 um
   * - Die height, 2 slices and the spine
     - 260 um
     - 263.520 um

The port registers and the context compressor sit at the spine's centre.
Each slice's request and response logic faces that slice's pin field. The
walker and invalidation interfaces are at the east end, and the APB,
crossing and scan logic at the west end. The farthest pin field is up to
about 350 um from the centre, which sets the transport distance of the
pipeline table. The translation ports' pins sit near the centre line of the
north and south edges and reach the spine through the central channel and on
M7 over the slices. No standard cell is placed in the channels between
slices, because the slices block M1 to M6 and a cell there could reach a pin
only through the spine. The outline becomes a goal on ``die_area_um2`` at
RTL freeze.

Power
=====

Slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power only.
The slice grid has M1 and M2 rails and M5 and M6 straps, with M5 straps over
the macros' M4 supply pins, and its supply pins are its M6 straps. The top
grid has M1, M2, M5 and M6 in the spine and channels, M7 straps over the
whole die that land on the slices' M6 pins, and M8 and M9 straps above, 2 um
wide with a strap of each rail every 10 um. The top is fed from the die's bump
array, VDD and VSS bumps each on a 50 um grid and offset from one another by
25 um, so a strap of the right rail runs under every pad, and each bump is
modelled as points on the M9 strap under its pad. M9 is thin (about 0.4 ohm a
square), so the current of the slices is carried by many narrow straps rather
than by one strap under each line of pads.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Target
     - Value
   * - Idle standard-cell power
     - at most 15% of full load
   * - Static IR drop in a slice
     - 1.0% per rail
   * - Static IR drop in the top
     - 2.0% per rail
   * - Sum, per rail
     - 3%
   * - Macro power in the specification
     - 1.8 mW active, 0.1 mW idle
   * - SLVT cells
     - at most 25% of the cells

Idle power is measured by the project's script in an idle window of the
testbench's workload, against its full-load window. In the idle window every
slice's root gate is closed, so the remaining power is the top's trunk and
ungated registers and leakage.

Sign-off counts the macro's own Liberty power, about 2.4 mW of clock power at
900 MHz plus 0.13 mW of leakage, and adds any ``power.macro_mw`` on top. The
Liberty power alone already exceeds the specification's 1.8 mW per active
macro, so no ``power.macro_mw`` is set, and the drop that sign-off reports is
at least as strict as the specification asks. The grid is sized for that
power. The macro's power, like every figure that rests on its typical-only
view, is an estimate.

Scan
====

Scan uses mux-D scan flops in chains of at most 400 flops, with one clock
domain per chain, stitched by placement. The shift mode runs both clocks at
100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Chains
     - Scan port bits
   * - ``iotlb_slice``
     - 12
     - ``scan_in[11:0]``, ``scan_out[11:0]``
   * - ``iotlb_top``, own flops
     - 20
     - ``scan_in[19:0]``, ``scan_out[19:0]``
   * - ``iotlb_top``, slice s chain k
     - 96 in all
     - ``scan_in[20 + 12 s + k]``, ``scan_out[20 + 12 s + k]``

All 116 chains leave the top on the west edge. ``scan_en`` drives the test
enable of every clock gate through its own buffer tree. ``scan_mode`` is
static and makes each ``iotlb_reset_sync`` pass its reset pin straight
through, so the resets are controlled from the pins during test. The APB
bridge's ``iotlb_reset_clocked`` has no bypass, because its second stage is
a scan flop on a chain. The flops with an asynchronous clear are left out of
the chains, and no chain ends on a synchronizer's first stage. In the RTL the ``scan_out`` ports are tied low,
and the chains are stitched in layout.

A slice holds about 4,000 flops (1,024 valid bits, 768 pseudo-LRU bits,
about 1,000 in the miss queue and about 1,200 in the queues, pipeline and
sweep), against 4,800 places in its 12 chains. This count is an estimate
until synthesis. The top's first synthesis holds about 6,550 flops of its
own, which take 19 chains in the core domain and one chain for the APB
domain.

Timing budgets
==============

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV,
35 ps setup uncertainty and 8 ps hold uncertainty. At SS the usable time in
one stage is about 1,111 - 35 - 50 (OCV) = 1,025 ps, less the flop's
clock-to-Q and setup.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Stage
     - Main work
     - Note
   * - to E0
     - Port pins to the input register
     - Port budget below
   * - E0 to E1
     - PASID hash, 32-entry match, VPN hash
     - Ready comes from a flop, so the match never drives a port
   * - E1 to E2
     - Five-way round-robin grant, up to 350 um of wire
     - Split with the slice by its port budgets
   * - E2 to E3
     - Slot arbiter, set index, wire to the macro row
     -
   * - E3 to E4
     - SRAM clock-to-output 218 ps plus 10% derate, tag compare, way mux
     - Estimate, typical-only SRAM view
   * - E4 to E5
     - Permission check, response format, wire to the port edge
     -
   * - E5 to E6
     - Up to 350 um of wire into the landing buffer
     - Split with the slice by its port budgets
   * - E6 to E7
     - Oldest-entry choice over eight landing buffers
     -

Top port budgets
----------------

The external delays are counted from the mean clock arrival at the port
registers.

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - Ports
     - Input and output delay
     - Left inside the block at SS
   * - ``trN_*``
     - 555 ps
     - 1,111 - 555 - 35 = 521 ps, less OCV
   * - ``ptw_*``, ``inv_*``
     - 445 ps
     - 631 ps, less OCV
   * - ``apb_*``
     - 4 ns of the 10 ns ``apb_pclk`` period
     - 5,965 ps, less OCV
   * - ``scan_*``, and every port in ``shift``
     - 4 ns of the 10 ns shift period
     - 5,965 ps, less OCV

In ``func``, ``scan_en`` is held low, so ``scan_in`` reaches no flop and
``scan_out`` carries a functional value that nothing samples. ``scan_out``
is therefore not timed in ``func``, and the constraint says why.

Slice port budgets
------------------

The slice is timed on its own against budgets at its pins. Every budget
counts from the mean clock arrival at the slice's registers, so the top must
balance its own registers to the slices' internal latency for the budgets to
hold. The spine's wires set most of the figures. A repeated wire on M4 to M6
at SS, with an LVT ``BUFx6f`` every 117 um, takes 46 to 56 ps per 100 um
(61 to 70 ps with RVT repeaters). The budgets take 57 ps per 100 um, so the
350 um from the spine centre to the farthest slice costs about 200 ps. A top
flop's clock-to-output at SS is about 55 ps.

.. list-table::
   :header-rows: 1
   :widths: 18 26 40 16

   * - Interface
     - Slice ports
     - Derivation
     - Budget, max and min
   * - Request
     - ``req_valid``, ``req_data``
     - From the issue-window flops at the spine centre: 55 ps clock-to-output,
       about 150 ps of round-robin grant and five-way mux, 200 ps of wire,
       plus 5% for variation, 425 ps
     - input 450 ps, 20 ps
   * - Spine registers
     - ``rst_n``, ``rsp_credit``, ``walk_credit``, ``fill_*``, ``clear_req``,
       ``range_*`` inputs, ``flush_mask``, and ``scan_in`` in ``func``
     - From flops in the spine opposite the pin field: 55 ps clock-to-output
       and up to 100 um of wire (57 ps), with 30% left for the spine's
       placement, about 150 ps, rounded up
     - input 200 ps, 20 ps
   * - Outputs
     - Every output, and ``scan_out`` in ``func``
     - To registers in the spine, up to the landing buffer at the centre:
       200 ps of wire, 60 ps of landing-buffer write mux and 25 ps of setup,
       plus 5%, about 300 ps
     - output 300 ps, 0 ps
   * - Scan in ``shift``
     - ``scan_in``, ``scan_out``
     - The top's own 4 ns at its pins and about 0.5 ns across the die
     - 4.5 ns

The least input delay of 20 ps is the fastest clock-to-output of a top flop
at FF with no wire, so the slice holds the hold margin of its own inputs.
Every slice port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF,
as at the top. ``scan_en`` is held by case analysis and ``clk`` has no
budget.

Inside the slice an input then has at least 1,111 - 450 - 35 = 626 ps to its
first register, and an output at least 776 ps from the clock. Every slice
output comes from a flop near the south edge, so the output budget costs
the slice little. The request valid also opens the root clock gate beside
the clock pin. That gate sees the clock about 250 ps earlier than the
registers, so after the clock tree this path loses that much and is the one
to watch at the slice's ports. With ideal clocks it was placed with 364 ps
of slack.

Speed grade at 1 GHz
====================

The block is also built with its core clock at 1 GHz, as a second speed grade
beside the 900 MHz one. Both grades have the same RTL, function, hit latency,
lookup rate, outlines, floorplan, pins and scan chains. They differ in the
core clock's period, in the bound on crossings and asynchronous resets and in
the slice's port budgets. The 1 GHz grade is built with ``make GRADE=1ghz``
in ``build/1ghz`` and signed off by ``signoff/iotlb_slice_1ghz.toml`` and
``signoff/iotlb_top_1ghz.toml``. Every other target of the 900 MHz grade
holds unchanged.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 900 MHz grade
     - 1 GHz grade
   * - ``clk`` period in ``func``
     - 1.111 ns
     - 1.000 ns
   * - One stage at SS, less clock-to-Q and setup
     - 1,111 - 35 - 50 = 1,026 ps
     - 1,000 - 35 - 50 = 915 ps
   * - Translation ports, outside delay and time left inside
     - 555 ps, 521 ps less OCV
     - 555 ps, 410 ps less OCV
   * - Walker and invalidation links
     - 445 ps, 631 ps less OCV
     - 445 ps, 520 ps less OCV
   * - APB, and every port in ``shift``
     - 4 ns of 10 ns
     - 4 ns of 10 ns
   * - Bound on crossings and asynchronous resets
     - 1.1 ns
     - 1.0 ns

The outside delays at the ports are the specification's figures and do not
shrink with the period, so the block's own part of every port path is 111 ps
shorter at 1 GHz. The 5% derates act on path and clock delays, which do not
change with the period, so every path inside also loses the full 111 ps.

Clocking at 1 GHz
-----------------

The tree is the same as at 900 MHz, with the same settings, and holds the
same targets of 100 ps skew and 595 ps insertion delay across the block.
Skew on purpose, which would have clocked the spine registers behind the
response readies later, gained nothing in the top's tree and was left out
(``runs/grade_1ghz_closure.rst``, step 2).

Spine timing at 1 GHz
---------------------

Every stage keeps its cycle, so the hit latency stays 7 cycles of the 8
allowed. The paths that cross the boundary between the top and a slice are
split by the slice's port budgets, and at 1 GHz these are derived from the
routed top's own timing rather than from estimates of its parts.
``make GRADE=1ghz spine-budgets`` measures, on the routed top at SS, how
long after the mean register clock each slice input arrives, and how long
before the next edge each slice output must be there, the top's setup
included. The budget is that figure plus 5%, rounded up to 10 ps, and the
slice keeps the rest of the period less the 35 ps uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - Slice pins
     - Feeds in the slice
     - Top's part
     - Budget
     - Slice's part
   * - ``req_valid``
     - root clock gate
     - 528 ps
     - input 560 ps
     - 405 ps
   * - ``req_data``
     - input register
     - 776 ps
     - input 820 ps
     - 145 ps
   * - ``rst_n``, ``rsp_credit``, ``walk_credit``, ``fill_valid``,
       ``clear_req``, ``range_req``, ``flush_mask``, and ``scan_in`` in
       ``func``
     - root clock gate and control
     - 359 ps
     - input 380 ps
     - 585 ps
   * - ``fill_data``, ``range_ctx``, ``range_vpn``, ``range_size``
     - registers
     - 662 ps
     - input 700 ps
     - 265 ps
   * - ``rsp_valid``, ``rsp_data``
     - from output registers
     - 697 ps
     - output 740 ps
     - 225 ps
   * - Every other output, and ``scan_out`` in ``func``
     - from output registers
     - 544 ps
     - output 580 ps
     - 385 ps

The minimum delays are those of the 900 MHz grade, 20 ps at inputs and 0 ps
at outputs. The slice's part of a ``req_valid`` or ``flush_mask`` path
looks long, but the root clock gate takes the clock about 230 ps before the
slice's registers and has its own setup, so these are the slice's tightest
inputs after ``req_data``.

The 900 MHz grade keeps the budgets derived above from estimates of the
spine's parts. Measured the same way on the release 1.1 layout, its top takes
more than those budgets give it (``req_data`` 813 ps against 450 ps), and
the block meets its period only because the slice's part of each path is
far shorter than its budget allows. Flat timing of the whole block, which
the project checks in both grades, covers the sum.

Threshold voltages
------------------

Both grades are synthesized and laid out with RVT and LVT cells, RVT first,
and hold no SLVT cells. SLVT would add leakage to the idle power, whose limit
of 15% of full load leaves little room, and at 1 GHz the repair of the routed
top took no SLVT cell where it was offered (``runs/grade_1ghz_closure.rst``,
step 3). The paths that layout could not close were closed in the RTL.

RTL changes for the grade
-------------------------

Two changes close the paths from the response readies, which arrive 555 ps
after the mean clock and left the top 42 to 50 ps short after three layout
attempts. They apply to both grades.

* The register file registers the delivered responses before it counts them
  or logs a fault. A clear or a disabled count still acts at the edge of
  delivery, so the counters count the same responses, one cycle later.
* The response crossbar keeps each landing place that leaves on its port's
  ready as a bit for one cycle before adding it to the credits owed to the
  slice, and sends the credit pulse as the OR of the early count and these
  leavings. The slice sees every credit on the same edge as before.

Neither change alters the hit path or the credit loop that the reference
model counts, and the bench gives the same hit latency and lookup rate.

Size estimates
==============

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Planned cells
     - Macros
   * - ``iotlb_slice``
     - about 22,000
     - 8
   * - ``iotlb_top``, own cells
     - about 18,000
     - 0
   * - Unique
     - about 40,000
     -
   * - Placed, eight slices and the top
     - about 194,000
     - 64

The ways per set move the size most. ``WAYS`` is chosen after the first
synthesis of each level, within 3 to 5, to come nearest the planned size.

Synthesis at the slow corner, with registers kept, gave these counts at
4 ways:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Cells
     - Registers
   * - ``iotlb_slice``
     - 15,201
     - 3,657
   * - ``iotlb_top``, own cells
     - 27,820
     - 7,203

The slice stays below the planned 22,000 cells at every legal ``WAYS``
(about 13,100 at 3 ways and 16,700 at 5). Five ways would also need 80
macros against the 64 of the specification, so ``WAYS`` stays at 4. The
top's own logic is about 1.5 times the plan, mostly in the context match of
four ports, the 32 landing entries and the spine registers. Neither level
was padded or cut to reach a size.

The routed layouts of release 1.2 (the release runs of commits da22e39 and
188efae, which gave the same layouts, ``runs/release_1.2.rst``) hold these
standard cells, taps and fill aside, with the synthesized counts of
sign-off's size check beside them:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Level
     - 900 MHz grade, synthesized / routed
     - 1 GHz grade, synthesized / routed
   * - ``iotlb_slice``
     - 15,193 / 17,580
     - 15,163 / 17,705
   * - ``iotlb_top``, own cells
     - 28,095 / 38,984
     - 28,913 / 39,815

The slice grows by its port buffers, clock tree and hold buffers. The top
grows mostly by repeaters on the spine wires to and from the slices and on
the port nets, which setup repair at placement leaves, and by about 1,300
hold buffers (1,310 in release 1.1), most of them on scan shift paths and behind input ports,
whose minimum delay of 0 ps is set against the mean register clock. The
top's synthesis is timed against the slice's Liberty views, so its count
moves a little with each slice layout. The top's own cells stay about twice
the plan and the whole design about 7% below it, for the reasons given above
for synthesis. The breakdown by class is in ``runs/top_cell_classes.rst``.

RTL freeze
==========

The RTL was frozen at commit bf4f327. Its only change after commit 2bb2a7c
there is the disable condition of one assertion
(``runs/reset_xstate_assertion.rst``), and no synthesized logic changed. For
the 1 GHz grade the register file and the response crossbar changed at
commit 097308e, for the reasons given in Speed grade at 1 GHz.
The layout that the freeze was declared on has these outlines:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Outline
     - Size
   * - Slice die
     - 165.888 x 103.680 um (1.6:1)
   * - Slice core
     - 161.568 x 99.360 um
   * - Top die
     - 693.648 x 263.520 um

A later change to the RTL needs a reason from a sign-off report, a review
finding or a failing test, and is recorded in ``runs/`` with that report or
test.

Model-checking results
======================

The protocol was modelled in Murphi before its RTL was written, in two
models at the smallest size at which requests collide. ``make model`` builds
both with ``rumur`` and runs each for at most five minutes, and fails when a
model reports an error or does not finish. ``make model-faults`` builds six
broken copies and passes only if each ends in a counterexample. Both targets
pass.

.. list-table::
   :header-rows: 1
   :widths: 18 42 14 10 16

   * - Run
     - Model and size
     - States
     - Time
     - Result
   * - ``messages``
     - Messages, 3 PASIDs, 1 core reset, no invalidation
     - 1,601,946
     - 24 s
     - no error
   * - ``messages_inv``
     - Messages, 2 PASIDs, 1 invalidation of any type, 1 core reset
     - 2,132,136
     - 26 s
     - no error
   * - ``slice_pipe``
     - Pipeline, 3 requests, 1 flush, 1 clear
     - 7,927,580
     - 107 s
     - no error
   * - ``fault_hold``
     - Messages without the 4-cycle hold after a request leaves the top
     - 21,931
     - < 1 s
     - counterexample
   * - ``fault_merge``
     - Messages with merging across access types
     - 917
     - 1 s
     - counterexample
   * - ``fault_mask``
     - Messages without the minimum low time of ``flush_mask``
     - 166,314
     - 2 s
     - counterexample
   * - ``fault_credit``
     - Messages without credits in the slice's clock enable
     - 712
     - < 1 s
     - counterexample
   * - ``fault_sweep``
     - Pipeline without priority for the owed sweep
     - 524,542
     - 4 s
     - counterexample
   * - ``fault_flush``
     - Pipeline with an install write that does not check ``flush_mask``
     - 174,378
     - 1 s
     - counterexample

The message model holds the clients' requests, the context table with its ID
states and release mask, one slice with its queue, miss entry, fill storage
and flush state, the walker link with its handshake and credits, the
invalidation unit and a core reset. A message that a state does not expect
is an error. It checks ownership (every valid entry, request and miss entry
carries an ID that its PASID owns), data (every response carries the
requester's PASID, nothing that a completed invalidation removed, and the
right fault status for its access), order (requests to one slice leave a
port in order among those that hold their IDs), deadlock (every request is
answered once traffic stops) and the conservation of landing-buffer credits.

The pipeline model runs one slice cycle by cycle, with the slot arbiter,
the SRAM read and write slots, the valid and pseudo-LRU read-modify-write,
the merge window and the credit and miss-queue reservations, and nothing
else that the specification does not state. It checks that no set holds two
valid copies of a page, that no lookup walks a page installed after it read
the set, that the sweep is never refused four slots in a row, that a swept
ID with no holder has no valid entry, and that every lookup is answered.

The models leave out the following:

* A second slice. With two slices the message model passed 16 million states
  in 280 s and was still growing, so both message runs use one slice.
* Capacity. The walker holds one walk, the landing buffer and the miss queue
  one entry, and two requests are in flight. The run with invalidations has
  two PASIDs, so no eviction happens in it.
* The request and walk credits, which return at once, the sweep, which covers
  a set in one step, and the age order of the landing buffers.
* The APB reset and the register crossing.
* In the pipeline model, range sweeps, PPN values, client stalls, and runs
  longer than 3 requests, 1 flush and 1 clear.

The models found two faults in the protocol as first written, and each is
fixed in this specification. ``flush_done`` could fall because a request
held its ID rather than because the slice saw the mask fall, so a reused ID
could be reported done without a pass (``fault_mask``). The fix is the
minimum low time of ``flush_mask`` under Releasing a flushing ID. A short
core reset could let the block take the walker's acknowledge from before the
reset as the new one and count old credits. The fix is the walker's bound on
its reaction time. Two orderings were found only while the models were
written: the block must count credits from the first edge at which it sees
the acknowledge high, and a request that waits for its context ID may be
passed by a younger one of its port. The counterexamples of the broken
copies are those of the review cases S2, S4 and S5 and of the sweep's slot
guarantee, and each has a directed test.

The models also settled rules that the plan left open: the valid bit written
by every install write, the lowest invalid way as the install way, the
pseudo-LRU update away from the used way, a clear winning over a write at
the same edge, the credit and miss-queue reservations, the life of a miss
entry, the merge decision one cycle after the set is read (which makes the
three-cycle window a margin), a PASID invalidation completing without
waiting for the sweep, and the page table changing, for checking, when an
invalidation is accepted.

Estimates
=========

These figures rest on the SRAM's typical-only view or on simple models and
are estimates until layout or the testbench measures them: the SRAM's
218 ps read and every stage budget that includes it, the macro power, the
lookup rates from the cycle models, the churn rate, the transport delay of
the slice budgets, the clock insertion split, and the cell counts.
