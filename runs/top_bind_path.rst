Top: the context binding path
=============================

After placement of the top, the worst setup path ran inside the context compressor, from the
register of the pick in flight to the round-robin mask of the binding step::

  Startpoint: u_ctx.pick_valid$_DFF_P_
  Endpoint: u_ctx.bind_mask[31]$_DFFE_PP_   31 cells, arrival 1070.2 ps
  1044.6 data required time
  -25.7  slack (VIOLATED)

The binding step picks one waiting context entry and one free ID per cycle. The entry is chosen
round robin: the lowest waiting entry above the mask, or else the lowest waiting entry. The RTL
found each lowest bit as ``x & (~x + 1)`` and then built the next mask as
``~(pick | (pick - 1))``. Synthesis maps both as ripple chains of OR gates, so the path held two
32-bit chains in series. The entry in flight was also taken out of the waiting set at the start
of the path, which put ``pick_valid`` and a fan-out of 51 in front of both chains.

Change
------

Only the combinational logic of the pick changed. Every register, port and cycle stayed as it
was, so allocation takes no extra cycle.

* The entry in flight always lies below the round-robin mask (the mask was loaded from that pick
  on the same edge). It is therefore removed only at the end of the unmasked pick, not from the
  masked set.
* Each pick and the next mask are taken from one vector of "bits below", ORed within each set of
  four entries and then across the eight sets. The next mask is that vector itself, so no
  decrement follows the pick. The free-ID pick uses the same function.

Results
-------

Both layouts were built from the same checkout in a scratch build folder, with the same slice
view, and differ only in ``rtl/iotlb_ctx.sv``. The flow scripts had changed since the run that
reported the -25.7 ps path, and the original RTL now closed that path at +46.0 ps. The old path
shape was the same (29 cells, starting at ``u_ctx.entry_pending[0]``). Slacks are at the slow
corner with global-route parasitics and ideal clocks::

  before  u_ctx.bind_mask[31]$_DFFE_PP_/D  1044.4  998.4   46.0 (MET)
  after   u_ctx.bind_mask[14]$_DFFE_PP_/D  1034.6  926.4  108.2 (MET)   14 cells
  after   u_ctx.evict_id_q[0]$_DFF_P_/D    1045.5 1029.7   15.8 (MET)   worst of the top

=================================================  ================  ================
Figure                                             Before            After
=================================================  ================  ================
Cells after synthesis                              28,132            27,890
Synthesis slack estimate, whole top                +16 ps            +8 ps
Synthesis, bind_mask path before repair            -45.4 ps          -73.3 ps
Placed, worst ``u_ctx.bind_mask``                  +46.0 ps          +108.2 ps
Placed, worst ``u_ctx.pick_entry_q``               +148.6 ps         +109.9 ps
Placed, worst setup of the top                     +17.9 ps          +15.8 ps
Global-route overflow (tracks)                     130               18
=================================================  ================  ================

The pre-repair synthesis figure got worse even though the placed path gained 62 ps. That report
uses fan-out wires and no buffering, and synthesis writes the OR network as a chain wherever its
own layout estimate shows time. Use the placed figures when you compare the two. After the change
the worst path of the top is the eviction path, from a port input register through the
allocation choice and the victim ID mux to ``u_ctx.evict_id_q``. The binding logic is no longer
among the 200 worst endpoints.

Checks
------

The old and new ``iotlb_ctx`` were proved equal in Yosys (``equiv_make`` with the registers
paired by name, then ``equiv_simple`` and ``equiv_induct -seq 4``). All 5,276 equivalence points
were proved. Induction is needed for 31 of them, because the mask invariant above holds only
after the first edge. A copy that always loaded the unmasked mask left those 31 unproven, as it
should.

The top-level random harness, with PASID churn over 40 to 48 PASIDs, invalidations and core
resets, was run outside the repository with the slice RTL. Seeds 1 to 40 passed in Verilator
before and after, and the logs were identical apart from wall time. In the four-state simulator,
seeds 1 to 20 gave 19 passes before and after. Seed 5 failed the same way in both runs, with four
requests of one port never drained in the eviction phase. That deadlock is in the request
crossbar and does not come from this change. An older window entry waits for an ID while the
younger entry to the same slice holds the only flushing ID and may not pass it. The
``mask_low_after_release`` assertion held in every run.

``verilator -Wall --lint-only`` gives no warning in ``iotlb_ctx.sv``, and Yosys ``read_slang``
builds the top cleanly. Yosys needs ``--ignore-assertions`` for that, before and after, because
it does not support the ``$fell`` property.

Not checked
-----------

* No clock tree, routing or extraction was run, and the repository's own testbench and sign-off
  were not run.
* Equivalence of the placed netlist with the RTL was not run on these scratch layouts.
* Only one placement seed was run each way. Placement noise of a few tens of picoseconds is
  likely, so the 62 ps gain on the binding path is firmer than the 2 ps change in the worst slack
  of the top.
