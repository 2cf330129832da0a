======================
Design review record
======================

The plan of Auckland-IOTLB was checked before design work against the
requirements alone, by working concrete cases through it. The design review
gave findings R1 to R12, and the second review of the plan gave cases S1 to
S6. The 1 GHz speed grade was checked in the same way and gave G1 to G4.
Later findings on the released design, E1 and E2, stand at the end. Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Bench runs are named by
their ``test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A request tagged with context ID 7 waits at the top for slice credit
       while ID 7 is evicted, swept and handed to a new PASID. The request
       then installs the old PASID's translation under ID 7, and the new
       PASID hits it.
     - high
     - The top keeps a mask of the IDs held in its issue windows and
       crossbar registers. An ID is released only when every slice reports
       done and the ID is clear in the mask. A slice's done counts its
       request queue, pipeline and miss queue.
     - Murphi run ``messages``; ``test=review`` (a request held at the top by
       a stalled port while its context is recycled, then lookups of the
       new PASIDs)
   * - R2
     - With 32 IDs for 32 entries, every allocation on a full table waits a
       whole sweep and the rate falls to about 2.9 per cycle. Two ports
       missing on one new PASID 20 cycles apart allocate it twice, and the
       context match then ORs two IDs.
     - high
     - A missing PASID is entered at once as pending, and later requests
       wait on it. The reserve of two IDs first added here was removed
       again by S6. The specification states the churn rate that is
       sustained without a stall.
     - Murphi run ``messages`` (two ports allocating one PASID);
       ``test=workload``; ``test=review`` (two ports missing on one new
       PASID, 0 and 20 cycles apart)
   * - R3
     - A 4 KB invalidation finds nothing cached while a walk for the page
       is out. The old entry is installed afterwards, and a request
       accepted after the invalidation joins that walk. For a 2 MB range the
       ports reopen before the sweep has covered every set.
     - high
     - An invalidation drains the block before it acts, so no walk is
       outstanding when it takes effect. A range completes only after a
       full pass in every slice. Page and range operations also mark
       matching open misses not to be installed and close them to merging.
     - Murphi run ``messages_inv``; ``test=invalidate`` (each type mid-miss and
       mid-sweep, every later response checked)
   * - R4
     - One response register per slice with per-port arbitration at the
       centre is an 8-by-4 switch with head-of-line blocking. It returns 2.63
       to 2.71 responses per cycle, below the goal of 3.
     - medium
     - Each slice's responses land in a credited buffer at the spine
       centre, and each port takes its oldest entry from any buffer. The hit
       takes 7 of the 8 cycles allowed. With three entries the first run
       measured 2,523 per 1,000 cycles because of the credit loop, so each
       slice now has four landing entries and four request places, and
       returned credits are spent in the cycle they arrive.
     - ``test=workload`` (``lookups_per_kcycle``); the reference model's
       prediction for the same workload
   * - R5
     - A lookup misses on page V one edge before the fill for V writes its
       way and frees its miss entry. The lookup then joins a freed entry and
       is never answered, or walks again and installs a second copy, which
       later gives a double hit.
     - high
     - A miss entry stays open to merging for three cycles after its install
       write, so such a lookup takes the fill's result. An install rewrites a
       way that already holds the page.
     - Murphi run ``slice_pipe``; ``test=review`` (a second lookup of a
       missing page with the fill timed to each of its stages)
   * - R6
     - A core reset alone restarts the walker credit count at zero while an
       idle walker owes none, so the block stops after eight misses. A fill
       for a walk issued before the reset finds its miss ID reused and
       installs the old PASID's PPN.
     - high
     - The walker link has a four-phase handshake. The walker discards
       earlier work before it acknowledges and only then sends credits. The
       block ignores credits and fills while the acknowledge is low, and
       raises its request only after it has seen the acknowledge low.
     - Murphi run ``messages`` (link handshake); ``test=core_reset`` (walks
       outstanding, stale fills from the walker, first miss in the cycle
       after the reset)
   * - R7
     - A synchronous reset does not reach flops behind closed clock gates,
       so a valid bit survives and the next PASID to get ID 0 hits the old
       entry. A transfer also completes on the edge where the reset is
       first seen.
     - high
     - The reset is ORed into every clock-gate enable and opens the root
       gate. Every ready output is forced low by the reset synchronizer
       output, which asserts asynchronously. The minimum reset lengths
       cover the synchronizer, the spine register, the gate latch and one
       edge.
     - ``test=core_reset``, ``test=apb_reset`` and ``test=min_reset`` (no hit
       after a reset); four-state simulation after reset
   * - R8
     - An idle slice with its root gate closed misses an invalidate-all,
       because the clear is not a crossbar request and wakes nothing. A
       later lookup returns the old PPN. A one-cycle sweep start is lost the
       same way, and its ID is never freed.
     - high
     - Every command from the top to a slice is a level held until the
       slice acknowledges it, or a credited valid, and its presence opens
       the slice's root gate.
     - ``test=invalidate`` (invalidate-all, PASID invalidation and a
       recycle sent to idle slices, then lookups of the old pages)
   * - R9
     - ``trN_req_ready`` depends on the 32-entry PASID match when a context
       misses. The path takes about 625 ps with OCV at SS, more than the
       521 ps left inside the port budget.
     - medium
     - Each port has a skid register, and ready comes straight from a flop.
       The latency does not change.
     - Placed timing of the ``tr*`` ports at SS; ``test=backpressure``
       (ready and valid toggled at random)
   * - R10
     - Eight fills arriving in eight successive cycles win every slot, so the
       sweep is refused eight slots in a row against its guarantee of one in
       four.
     - medium
     - Fills are stored in their miss entries, and a sweep that has been
       refused three slots wins over every install.
     - Murphi runs ``slice_pipe`` and ``fault_sweep`` (refusal check);
       ``test=review`` (a burst of eight fills during a sweep)
   * - R11
     - Sign-off adds ``power.macro_mw`` to the macro's Liberty power, so
       1.8 mW there would count 4.35 mW per macro, 278 mW for the 64 macros
       or 1.56 W/mm2 before any standard cell.
     - high
     - No ``power.macro_mw`` is set, because the Liberty power alone is
       already above the specification's figure. The grid is sized for that
       power, with each bump modelled as points on the straps under it.
     - IR drop from the first full pass at both levels, on the workload's
       full-load window
   * - R12
     - With ``WAYS`` at 5, ten macros in one row of pairs need 197 um in a
       slice that is 176 um wide at 53%.
     - medium
     - The row holds three or four ways. With five, the floorplan script
       puts the macros in two rows of pairs, and the floorplan is reviewed
       again before the outline is frozen. The first synthesis kept
       ``WAYS`` at 4.
     - Floorplan check in CI (macro orientation, keep-outs, row fit) at the
       chosen ``WAYS``
   * - S1
     - A walk for page V is out when a 4 KB invalidation closes its entry,
       and the ports reopen. Port 1's lookup of V is in E3 when the old fill
       arrives and takes the old PPN, which the invalidation was meant to
       remove.
     - high
     - The invalidation drains first, so no walk is outstanding when it
       acts and the case cannot arise. An entry closed to merging is never
       joined, and a lookup that would have joined it walks anew.
     - Murphi run ``messages_inv``; ``test=invalidate`` (4 KB invalidation
       mid-miss, then a lookup of the page)
   * - S2
     - A request with flushing ID 5 enters slice 3 at edge t. Every other
       condition for release already holds, and the done report that the top
       holds still describes slice 3 before t, so the top releases ID 5 and
       hands it to a new PASID while the old request can still install.
     - high
     - The top releases an ID only 4 cycles or more after the last request
       with that ID left it, so that a done report that counts the request
       has arrived.
     - Murphi runs ``messages`` and ``fault_hold``; ``test=review`` (a request held in an issue
       window while its ID is recycled, released after 0 to 600 cycles)
   * - S3
     - An install reads the set before it writes, so it takes two slots.
       With fills arriving in successive cycles the two-entry fill buffer
       overflows. The walker link has no backpressure, so a fill is lost and
       its requests hang.
     - high
     - Every miss entry stores its own fill, and installs and answers come
       from there, so no fill can be lost.
     - ``test=review`` (eight fills in eight cycles to one slice, with a
       sweep and a stalled port)
   * - S4
     - Port 0 writes a read-only page and misses, and port 1's read merges
       into that walk. The walk faults, and the legal read gets the fault.
       In the other order the write merged into the read's walk gets no
       fault.
     - high
     - Misses merge, and fills are forwarded, only between requests of the
       same access type. A hit checks the stored permissions and walks if
       they do not allow the access.
     - Murphi runs ``messages`` and ``fault_merge``; ``test=walks`` (read
       and write to one read-only page from two ports, in both orders)
   * - S5
     - A slice's response waits in its landing buffer, and the slice's root
       gate closes because it has nothing else to do. The landing buffer's
       credit then returns to a stopped counter, and after three such losses
       the slice never responds again.
     - high
     - A landing-buffer or walk credit that has not come back counts as
       work and keeps the root gate open.
     - Murphi runs ``messages`` and ``fault_credit``;
       ``test=backpressure`` (a held port, with the slice idle while its
       credits return)
   * - S6
     - With two IDs held in reserve, 32 PASIDs in steady use that hash four
       to a set keep forcing recycles of live contexts, so only 30 stay
       resident and the ports stall on sweeps.
     - medium
     - The reserve is removed. A context is recycled only by eviction from
       its set or by invalidation, and a request for a pending context waits
       in its issue window while others pass it.
     - ``test=review`` (32 PASIDs four to a set, no walk on reuse and all
       32 active in ``STATUS``)

Review of the changed plan
==========================

The specification changed the plan in several places (drain before an
invalidation acts, no reserve of context IDs, fill storage in every miss
entry, merging by access type, four credits on each slice link). The changed
specification was read again against the requirements alone, by working
cases through it, and the Murphi models were run against it. Row M1 comes
from the models, rows C1 to C9 from that reading.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - An ID is released and bound to a new PASID, whose request enters a
       slice before the slice has seen the mask fall. The slice's done
       falls because of that request, the top takes it as the
       acknowledge, raises the mask again for a new eviction, and the
       slice reports done without a new pass, leaving a valid entry under
       the ID.
     - high
     - The top keeps a released ID's mask low for at least 4 cycles, and a
       slice clears its sweep state for an ID in every cycle it sees the
       mask low. An assertion in the context compressor holds the minimum.
     - Murphi run ``fault_mask`` (the handshake without the minimum fails)
       and ``messages`` (passes with it)
   * - C1
     - With three landing entries and three request credits the lookup rate
       is 2,523 per 1,000 cycles, below the goal, and a request credit
       count above the queue depth would lose a request.
     - high
     - Four landing entries and four request credits per slice, each equal
       to its buffer depth, with returned credits spent in the cycle they
       arrive.
     - ``test=workload`` (``lookups_per_kcycle``); run record
       ``runs/lookup_rate.rst``
   * - C2
     - If ``flush_done`` stayed high once raised, a request with a flushing
       ID could leave the top after every slice reported done, and the ID
       would be released under it.
     - high
     - ``flush_done`` is recomputed in every cycle and falls while a
       request, pipeline or miss entry of the slice holds the ID. The
       release also waits 4 cycles after a request with the ID leaves.
     - Murphi runs ``messages`` and ``fault_hold``; ``test=review``
   * - C3
     - A miss entry answers before its install is written. An invalidation
       drains every response, acts, and completes, and the late install
       then sets a valid bit under the removed translation.
     - high
     - A clear, page invalidate or range sweep marks every entry still in
       the miss queue, answered or not, and the install's write slot checks
       the mark. A clear wins over an install at the same edge.
     - ``test=invalidate`` (each type arriving while fills are still
       installing)
   * - C4
     - If the slice's root gate took only the reset pin or only the internal
       reset register, the slice would either drop its first request after
       reset or never be reset while idle.
     - high
     - The gate enable takes the reset pin OR the internal reset register.
     - ``test=core_reset``, ``test=min_reset``
   * - C5
     - A forced sweep slot could fall between an install's read and write
       slots and lose the write or let a second install in.
     - medium
     - One install runs at a time, and its write waits for the next free
       slot after a forced sweep slot.
     - Murphi run ``slice_pipe`` (sweep refusal and install checks)
   * - C6
     - The ``inv_done`` flop could stay high under a closed gate and be
       counted again at the top.
     - low
     - Every output flop that is high counts as work for the root gate.
     - ``test=invalidate`` (page invalidates to idle slices)
   * - C7
     - In mode ``func`` the scan outputs have a 4 ns budget against a
       1.111 ns clock.
     - low
     - In mode ``func`` the scan ports are not timed, with the reason in
       the constraints. Mode ``shift`` times them.
     - The early sign-off run on both levels (``sdc`` and ``constrained``)
   * - C8
     - The first slice outline was 1.564:1 against the required 1.6:1.
     - low
     - The core height is 97.2 um, which gives a 162.108 x 101.520 um die
       (1.597:1) at about 53.7% utilization.
     - The floorplan check in CI
   * - C9
     - A miss entry answered without an install has no install write, so
       its merge window was undefined.
     - low
     - The outcome is left free: a lookup of the same access type may join
       it and get its answer, or walk again. Both are correct, because the
       page table has not changed without an invalidation.
     - Murphi run ``slice_pipe``

1 GHz speed grade
=================

The plan's section on the 1 GHz grade and its two limits files were checked
once more against the worst paths of release 1.1, with the budgets computed
again. Findings G1 to G4 came out of it, and the plan and the limits were
then fixed. No target was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A draft scaled the port budgets with the period, to 500 and 400 ps. A
       neighbour that takes the full 555 ps outside delay would then overrun
       the 1,000 ps period, and the block would be signed off against
       budgets kinder than the specification's.
     - high
     - The 1 GHz limits keep the outside delays of 555 and 445 ps. The paths
       from ``trN_rsp_ready`` into the response crossbar's credit count and
       the hit counter, which keep under 55 ps at 900 MHz, then miss, and
       are fixed at their cause: the readies now end at flops (the
       specification, Speed grade at 1 GHz).
     - ``runs/grade_1ghz_baseline.rst`` (67 port-budget ends at the top);
       ``runs/grade_1ghz_closure.rst``, steps 1 to 4; sign-off of
       ``iotlb_top_1ghz`` with the locked budgets (``runs/release_1.2.rst``)
   * - G2
     - A draft took only 105 ps off each stage, shrinking the derate with
       the period. The derates act on path delays, so every path loses the
       full 111 ps, and the slice, which the draft left without a closure
       step, misses by about 2 ps.
     - high
     - The plan states the full loss and the expected misses. The slice is
       closed first, its budgets are derived from the top's spine timing,
       and the top is timed again on the slice's 1 GHz views.
     - ``runs/grade_1ghz_baseline.rst`` (slice -1.9 ps, top -67.7 ps, flat
       -72.5 ps); ``runs/grade_1ghz_closure.rst``, steps 1 and 5; sign-off
       of ``iotlb_slice_1ghz``
   * - G3
     - CI's longest lane took 1,011 s of its 1,200 s aim, 654 s of it in
       building the placed top and the slice's views. A second chain for the
       1 GHz grade would add about 790 s.
     - medium
     - The 1 GHz early checks run on the placed layouts and slice views that
       the 900 MHz lane builds, beside that lane's other checks.
     - ``runs/ci_lanes.rst``, trial of the release 1.2 work
   * - G4
     - The ``cells`` setting is twice the planned size, and sign-off's size
       check allows 1.5 times the setting, so the bar is three times the
       plan.
     - low
     - No change. All four limits files keep twice the planned size, as the
       900 MHz limits have from the start, so both grades are held alike.
       The README gives the synthesized and routed counts against the plan.
     - Sign-off's size check at both levels of both grades; the README's
       size row
   * - E1
     - A driver polls ``FAULT_LOG`` after an error interrupt. A fault at
       port 1 is delivered, and one at port 3 two cycles later. The log
       then names port 3, so the fault that started the error is lost, and
       nothing tells the driver that a second one came.
     - medium
     - Open. A change that keeps the first fault and adds More (bit 30) was
       made as an ECO on release 1.2's routed tops and stands in ``eco/``
       outside the build (``eco/README.rst``). It must be made again on the
       top that ships.
     - ``test=fault_log`` of the ECO's bench and sign-off of the ECO'd tops
       at commit d702e6f; ``runs/eco_fault_log.rst``
   * - E2
     - A CTRL write of 0x6 completes, and after an idle cycle a CTRL write
       of 0x1 starts. ``apb_presetn`` falls 30 ps before the edge that ends
       its setup cycle. The synchronizer's output falls at once, inside the
       setup window of the request flop and the 45 flops of the request
       word, which it loads and which the APB reset does not clear. The
       request can rise with a word of mixed bits, and the core side serves
       a CTRL write of, for example, 0x7, 0x4 or 0x0.
     - high
     - The bridge takes its reset from a synchronizer of its own whose
       second stage has no clear, so it changes only at an edge and rises
       at the same edge as the reset synchronizer's output. Only
       ``apb_pready`` keeps the direct gate. No other flop that a reset does
       not clear takes its data or enable from a synchronizer's output.
     - ``make check-apb-reset-race``, which models the race and fails on
       the earlier RTL; the bench's APB and reset tests for the access
       cycle counts
