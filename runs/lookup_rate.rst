Lookup rate and the credit loops
================================

A slice issues a lookup only when it holds a landing-buffer credit, and the top sends a request
to a slice only when it holds a request credit for it. Both credits come back across the spine
through registers, so the length of each loop and the number of credits set the highest rate
that one slice can carry. With uniform addresses, the eight slices must each carry about 0.42
lookups per cycle on average to reach 3.3 lookups per cycle for the block.

Cause
-----

An RTL-level cycle run (all four ports offering a request every cycle, ``trN_rsp_ready`` held
high, uniform VPNs over 4 PASIDs, measured over 5,000 cycles after warm-up) gave 2,449 lookups
per 1,000 cycles. The slices were stalled for a landing-buffer credit in 30% of their cycles,
and an issue window held a request that could leave but had no request credit for its slice in
18% of slice cycles. The miss-queue room rule never stalled, the in-order rule and unbound
context IDs cost nothing, and slots lost to sweeps and installs stayed near 1%::

  STALL slices mean issue 0.304 idle 0.395 rsp_credit 0.290 room 0.000 slot_lost 0.011 req_credit_wait 0.173
  STALL port 0 sent 0.551 e0_blocked 0.387 | no send: req_credit 0.350 arbiter 0.099 unbound 0.000 in_order 0.000
  throughput 2.433 per cycle

A landing-buffer credit taken by a lookup issued at edge t came back into the slice's count at
edge t + 6 and could be spent at t + 7: E4, E5, E6, the port output register at E7 (where the
landing entry frees), the top's credit register, the slice's input register, and only then the
count. Three credits per seven cycles give at most 0.43 lookups per cycle per slice, so any
burst on a slice stalled it. The request credit loop was four cycles long for the same reason,
because the top added the registered credit to its count before spending it.

Fix
---

The following changes were made in order, and each was kept only when it raised the rate:

#. The slice spends a returned landing-buffer credit in the cycle it reaches its input register
   (``rsp_credit_in``). That register is a flop, so the slot arbiter gains one gate input but no
   logic level, and the E3 to E4 path is untouched. The loop is now six cycles.
#. ``SLICE_RSP_CREDITS`` is 4, which gives each slice a fourth landing entry at the top. The
   slice's free-credit count and the top's owed-credit count are sized from the constant, and
   the landing sequence number is sized from the number of landing entries (still 5 bits).
#. The request crossbar spends a returned request credit in the cycle it is registered
   (``credit_q``), so the request loop is three cycles.
#. ``SLICE_REQ_CREDITS`` is 4, which gives each slice queue a third place behind its input
   register. The top's credit count is sized from the constant.

The hit latency stays at 7 cycles, and the ports of ``iotlb_top`` and ``iotlb_slice`` did not
change. After all four changes the same run gave::

  STALL slices mean issue 0.420 idle 0.343 rsp_credit 0.213 room 0.000 slot_lost 0.025 req_credit_wait 0.078
  STALL port 0 sent 0.717 e0_blocked 0.153 | no send: req_credit 0.139 arbiter 0.143 unbound 0.000 in_order 0.000
  throughput 3.355 per cycle

Results
-------

Each figure is the mean of four seeds. The mixed load is the one above, which has about 9% of
conflict misses because every PASID maps its pages to the same sets. The all-hit load uses one
PASID. The sweep load is the mixed load with a flush sweep kept running in every slice for 89%
to 91% of the window. The stall shares are taken over the mixed load's slice cycles: a landing
stall is a cycle in which a lookup waits at the head of the slice queue without a usable
landing-buffer credit, and a request stall is a cycle in which a request for the slice could
leave an issue window but no request credit is left.

===========================  ========  ========  ========  ===============  ===============
Step                         Mixed     All-hit   Sweep     Landing stall    Request stall
===========================  ========  ========  ========  ===============  ===============
Before                       2,449     2,487     2,453     29.7%            17.6%
Landing credit spent at once 2,691     2,773     2,674     24.6%            15.6%
Four landing credits         3,188     3,355     3,152     12.4%            10.8%
Request credit spent at once 3,273     3,414     3,219     17.3%            9.0%
Four request credits         3,350     3,499     3,290     21.1%            7.6%
===========================  ========  ========  ========  ===============  ===============

The landing stall rises again in the last two steps because more requests reach each slice,
while the rate still rises. What is left is mostly landing credits during bursts on one slice
and ports that lose a slice to another port (14% of port cycles).

Not checked
-----------

No synthesis or timing run was made for this change. The changes add about 1,050 flops and 16
clock gates (one 67-bit landing entry and one 60-bit queue place per slice, and one more bit in
three counters). The oldest-entry choice of each port now covers 32 landing entries instead of
24, which lengthens the E6 to E7 path by about one OR level, and this must be timed at SS. The
testbench's own workload, with its context churn, was not run. A short trial in which a new
PASID arrived every 100 to 200 cycles stalled the ports while they waited for a context ID, at
0.8 to 1.8 lookups per cycle, so that churn rate is limited by the context allocator and not by
these loops. The reference model still has three credits of each kind and the old loop
lengths, so its predicted rate does not match this RTL until it is updated. The functional
tests of the cycle run passed on eight seeds in Verilator and on one seed in the four-state
simulator, and the hit latency was 7 cycles in all of them.
