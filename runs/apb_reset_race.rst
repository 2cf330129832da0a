APB reset racing the setup edge of a register write
===================================================

The APB bridge started an access with ``start = apb_rst_n && waiting && core_ready && idle``.
``apb_rst_n`` is the output of ``u_apb_reset``, whose second stage is cleared straight from
``apb_presetn`` and then passes the bypass cell, so it falls between clock edges. ``start`` raises
``u_apb.u_cdc.request`` and is the load enable of the 45 flops of the request word
(``request_write``, ``request_address``, ``request_wdata``), and the APB reset clears none of
them. When ``apb_presetn`` fell a few tens of ps before the edge that ends the setup cycle of a
CTRL write, ``start`` fell inside the setup window of these 46 flops and each resolved on its
own. The request could rise over a word that held some bits of the previous access and some of
the new one, so the core side served a CTRL write that was never issued. A two-state simulation
cannot show this, and sign-off does not judge reset-domain crossings.

The check
---------

``make check-apb-reset-race`` (``tests/apb_reset_race_tb.sv``, ``scripts/check_apb_reset_race.py``)
runs two copies of the top with the same stimulus. In the first copy ``apb_presetn`` falls 5 to 45
ps before the edge that ends the setup cycle of a CTRL write of 0x1, which follows a CTRL write of
0x6 and a logged fault; in the second it falls 10 ps after that edge. 20 ps after the edge, every
flop of the APB domain in ``u_apb``, ``u_apb.u_cdc`` and ``u_apb_reset`` that differs between the
copies is a flop whose data or enable changed within the window, and it takes either copy's value
at random in the first copy. The check counts the CTRL writes that the core side serves and reads
CTRL, ``FAULT_LOG`` and the counters back after the reset, and allows either no write or the write
as issued, exactly once. It also times the APB accesses of the interface's access table (5, 6, 6
and 7 cycles). One run is 200 trials and takes about 10 s.

On the RTL before the mend (commit c3cf281, 7 s)::

  FIGURE race_trials 200
  FIGURE race_trials_differing 200
  FIGURE race_mixed_words 101
  FIGURE access_length_errors 0
  check_apb_reset_race: FAIL 101 of 200 trials wrote a mixed or repeated word or read back a wrong outcome, 0 access lengths wrong (exit 1)

The mixed CTRL words served included 0x7, 0x6, 0x4, 0x3 and 0x0, and the flops caught were
``pending``, ``request`` and ``request_wdata[2:0]``. 90 trials wrote nothing and 9 wrote the
word as issued. ``make own-checks-faults`` keeps that failure: it runs the check with
``tests/cases/apb_reset_race/iotlb_apb_unmended.sv``, the bridge with the old ``start``, and
expects ``served a mixed CTRL write``.

The mend
--------

The first mend took the reset term of ``start`` from a flop on the synchronizer's first stage
(commit c2fea61). The check passed, but sign-off's ``crossings`` check failed it in the release
run that followed, which was stopped::

  FAIL  crossings    8 of 9 items passed, 129 s
        fail reset/rst_n: apb_presetn to u_apb_reset.first_stage: stage 1 of 2 (u_apb_reset.first_stage) must feed one flip-flop of its own clock and nothing else, and feeds u_apb.start_allowed, u_apb_reset.second_stage

A first stage that feeds more than its second stage spreads its metastability. The bridge now
takes its reset from a synchronizer of its own, ``u_apb.u_reset_clocked`` (``iotlb_reset_clocked``),
whose first stage is cleared by ``apb_presetn`` and whose second stage has no clear. Its output
changes only at an edge: it falls at the first edge in reset and rises at the second edge after
the release, with ``u_apb_reset``'s output, so the access cycle counts do not change. It is the
synchronous reset of every bridge flop and the reset term of ``start``. Only ``apb_pready`` takes
``apb_rst_n``, so it still falls at once. With one reset for the whole bridge, a release that the
two synchronizers see one edge apart cannot start an access while ``pending`` is held clear. No
other flop that a reset does not clear takes its data or enable from a synchronizer's output: the
core units take registered copies of the core reset, and the core reset's direct gates drive only
output ports and the register request, whose registers the core reset clears one edge later.

On the mended RTL::

  FIGURE race_mixed_words 0
  FIGURE race_outcomes_issued 200
  FIGURE access_length_errors 0
  check_apb_reset_race: PASS 200 trials, 200 with differing flops, 0 took a mixed word, 0 did not write and 200 wrote as issued; every access length as specified

The flops caught were ``pending`` and ``u_reset_clocked.second_stage``. With the reset falling
inside the setup cycle, the request now rises at the end of that cycle and the write is performed
once: the bridge sees the reset at the first edge after ``apb_presetn`` falls, which the interface
document now states. The bad input of ``make own-checks-faults`` still fails with a mixed word
(``data 00000002`` in its first trial). The locked bench passed all 12 runs in Verilator on the
mended RTL.

Layout and sign-off
-------------------

The change is in the top's RTL alone, so both grades' tops were laid out again with the same
scripts, floorplan, pins and outline, and the slices were rebuilt unchanged. The release run of
commit 7af2f66 signed off all four levels and passed every project check
(``runs/release_1.2.1.rst``):

==========================================  ===================  ===================
Figure, release 1.2 to 1.2.1                900 MHz top          1 GHz top
==========================================  ===================  ===================
Setup, worst mode and corner                +47.2 to +84.0 ps    +27.5 to +23.6 ps
Hold, worst mode and corner                 +10.1 to +9.9 ps     +8.1 to +9.5 ps
Flat hold at FF                             +1.8 to +9.1 ps      +0.7 to +1.2 ps
Synthesized cells                           28,095 to 28,550     28,913 to 28,236
Scan chain 19                               56 to 57 flops       56 to 57 flops
==========================================  ===================  ===================

The synthesized counts move by more than the one new flop, because synthesis of the changed top
took other choices elsewhere.

Not covered
-----------

* Only the APB-domain flops named by the check are resolved at random, each to one value or the
  other within 20 ps. Metastability that lasts longer and the core side's sampling of
  ``request`` are not modelled, and a core reset racing a ``clk`` edge is not tried.
* One scenario runs: the previous word is always a CTRL write of 0x6, so ``request_write`` and
  ``request_address`` never differ, and a read turned into a write is not tried. The check runs
  at the 900 MHz grade's core clock only.
* The read-back cannot tell a served 0x0 or 0x2 from no write; the core-side count of served
  writes catches those.
* With the master dropping ``apb_psel`` at the same moment as the reset, as a master whose reset
  clears its outputs asynchronously would, the mended RTL still served mixed words in 78 of 200
  trials of a scratch run of the first mend, because ``start`` then falls through ``waiting``. The
  block decides at the edge that ends the setup phase whether to perform an access, and it cannot
  tell an input that changes just before that edge from a steady one without deciding a cycle
  later, which would change the access cycle counts. The integration notes therefore require the APB inputs to meet their timing at every ``apb_pclk``
  edge through an APB reset; the committed check keeps ``apb_psel`` steady.
