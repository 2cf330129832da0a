Slice: registered miss-queue answer
===================================

A miss entry answers its requests through the slice response register (E5), which also takes
pipeline hits. Before this change the miss queue offered its answer as logic, not as a flop. The
round-robin choice over the entries' answered and filled flags, the one-hot select that steers
the 62-bit answer word, and the E5 mux all fell in one cycle. It was the deepest path of the
placed slice, with 19 cells and 30 ps of slack on global-route parasitics and ideal clocks, which
a clock tree's skew and detours would take away::

  timing: 4_place setup 40.4 ps, TNS 0.0 ps, hold 40.2 ps
  timing: 4_place.global_route setup 29.8 ps, TNS 0.0 ps, hold 39.8 ps

  Startpoint: u_missq.entry_answered[5]$_SDFFE_PP0P_
  Endpoint: u_pipe.rsp_data[26]$_DFF_P_
                              1014.2   data arrival time
                                29.8   slack (MET)

The select net alone had fanouts of 24 and 21 after rebuffering. The next class was the merge and
allocate decision from the E4 register into the miss-queue entries. The E4 page (context and VPN,
41 bits) was compared with all eight entries before the merge match, the primary's payload mux
and the entry write (``u_pipe.e4_vpn[32]`` to ``u_missq.entry_store[2].payload_q[12]``, 938 ps
arrival on placement parasitics).

Change
------

The miss queue now holds its next answer in a register (``answer_valid``, ``answer_data`` and
``answer_entry``). The choice of the next filled entry is made a cycle ahead and loaded whenever
the register is empty or its answer is taken in that cycle, so a run of answers still leaves one
per cycle. An entry counts as answered once its answer is loaded. It is not retired while its
answer is held in the register, so its context ID stays held for ``flush_done`` and the entry
cannot be allocated again. Reset clears ``answer_valid``, which drops a held answer. The E5 mux
sees only flops on the answer side, and the hit path is unchanged.

A miss answer takes one more cycle than before. The response credit kept for a waiting answer is
now kept when an answer is held in the register, which is one cycle after the entry's fill is
recorded. A lookup admitted in that cycle can take the last credit, and the answer then waits for
the next returned credit, as it would have before for a lookup admitted a cycle earlier.

The merge compare moves a cycle earlier. The miss queue compares the E3 operation (context, VPN
and access type) with every entry and registers one page-equal and one access-equal bit per
entry. An entry that the E4 miss allocates at the same edge is compared with that miss instead,
because its stored fields change at that edge. At E4 the page match is the entry's valid bit and
its registered bit, so the merge, the page-invalidate mark and the allocation keep their
behaviour exactly.

The changed files are ``rtl/iotlb_missq.sv``, ``rtl/iotlb_slice_pipe.sv`` (four outputs that carry
the E3 operation) and ``rtl/iotlb_slice.sv`` (their wiring).

Results
-------

Both layouts were built by the project's make targets from the same flow scripts, in separate
build folders, through detailed placement. The class figures were read from the placed
database with placement parasitics, ideal clocks, SS and 35 ps uncertainty. The SRAM view is
typical only, so every figure here is an estimate.

==========================================  ==========================  ==========================
Figure                                      Before                      After
==========================================  ==========================  ==========================
Cells after synthesis                       15,014                      15,201
Flops                                       3,575                       3,657
Placed area (utilization)                   8,260 um2 (53%)             8,315 um2 (53%)
Worst setup slack, placement RC             +40.4 ps                    +84.4 ps
Worst setup slack, global-route RC          +29.8 ps                    +58.0 ps
Worst hold slack (ideal clocks)             +40.2 ps                    +39.3 ps
Global-route overflow                       0                           0
Miss queue to E5 (``u_pipe.rsp_data``)      1,003.0 ps, +40.4 ps        195.5 ps, +819.0 ps
Entries to answer register                  none                        914.6 ps, +130.0 ps
E4 to miss-queue entries                    938.3 ps, +95.2 ps          846.6 ps, +197.3 ps
E3 to miss queue (early compare)            none                        810.2 ps, +224.7 ps
E4 hit to E5                                826.5 ps, +219.2 ps         660.5 ps, +352.6 ps
Install entry to ``install_allowed``        967.2 ps, +68.5 ps          950.5 ps, +84.4 ps
==========================================  ==========================  ==========================

The worst path of the slice is now the install decision, which this change did not touch::

  Startpoint: u_missq.install_entry_q[2]$_SDFFE_PP0P_
  Endpoint: u_missq.install_allowed$_DFFE_PP_
                               976.8   data arrival time
                                58.0   slack (MET)

The answer choice into the new register follows it on global-route parasitics with 104.8 ps of
slack (``u_missq.entry_valid[1]`` to ``u_missq.answer_data[0]``, 19 cells, 939.8 ps).

Verification
------------

The slice harness drives the slice pins as the top does and checks every response against a page
table. It ran seeds 1 to 30 in Verilator and 1 to 10 in the simulator on the old and the new RTL,
and every run passed. Three directed cases were added for the new register:

* Eight misses fill the miss queue, and their fills arrive one per cycle with credits returned at
  once. The eight answers must leave in eight consecutive cycles.
* An answer is held in the register without a response credit while its context ID is flushing.
  ``flush_done`` must stay low until the answer has gone out, and rise after it.
* An answer is held in the register when a 32-cycle reset arrives. No answer may come out after
  the reset, and a lookup sent in the first cycle after it must walk and be answered.

Each of these mutants of the new logic was caught: loading the register only when it is empty
(answers not back to back), retiring an entry whose answer is held (``flush_done`` rose), keeping
the held answer through reset (response for an unknown tag), the allocation bypass removed from the
page or the access compare (second walk), and the early compare never loaded. Verilator with
``-Wall`` gives the same warnings as before (unused package parameters only), and Yosys reads the
slice with ``read_slang`` without warnings.

The top testbench (every run of ``make sim-verilator``) was run on the same top RTL with the old
and the new slice. The hit latency stays at 7 cycles, and the lookup rate goes from 3,413 to
3,443 per 1,000 cycles. With either slice one run fails with a hang, ``random`` with the old
slice and ``core_reset`` with the new one. In the ``core_reset`` hang the waiting lookup sits in
slice 6, whose two walks are held in the top's walk buffer while the top's walker credit count
is 0 and the walker reports 31 credits granted. The walk and credit logic of the slice is
unchanged, so the hang comes from the top's walker credits across a link restart, which the new
answer timing reaches in this seed. The ``random`` hang with the old slice was not looked into.

Not checked
-----------

Equivalence of the new netlist with the RTL, the clock tree, routing and the sign-off command
were not run on this change, and the top testbench was not run in the four-state simulator. The
slice harness is not part of the repository, so its new cases are not in ``tests/``.
