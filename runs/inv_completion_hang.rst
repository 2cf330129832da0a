Top: lookups hung after an invalidation that followed a core reset
===================================================================

The walker interface counts the walker's credits in a 5-bit counter. It restarts at zero after
every core reset and counts from the first edge at which the block sees ``ptw_link_ack`` high.
The interface allows the walker at most 31 unused credits, which is the counter's top value.

With the earlier walker model of the testbench, ``+test=core_reset`` hung in 8 of 16 seeds (20 to
35). Every hang looked the same. An invalidation and four lookups were taken in the first cycle
after a 32-cycle core reset, and the lookups were answered. The completion was pulsed, and the four
lookups accepted on that edge were never walked. The walker then held 31 unused credits and no
walk. Seed 30 ended with::

  ERROR 4836739 cycle 4354 [core_reset] watchdog: no response for 4000 cycles with 4 requests outstanding
  [4354] core_reset:   waiting: port 0 tag 014 pasid 01001 vpn 005500000 access 0001 accepted at 353
  [4354] core_reset:   walker: link_req 1 ack 1, 31 credits unused, 0 to send, 0 walks held

Failing sequence
----------------

The directed case (invalidate all, and one lookup on each port in the first cycle after the
reset) gave these cycles:

=========  ===================================================================================
Cycle      Event
=========  ===================================================================================
987        ``rst_n`` falls for 32 cycles
1022       The reset synchronizer releases, and the unit reset copies follow one edge later
1025       The invalidation and the four lookups are taken
1028       The walker raises ``ptw_link_ack`` and drives a noise pulse on ``ptw_req_credit`` in
           the same cycle. The block counts it, because it is the first edge with the
           acknowledge high.
1029-1059  The walker sends its 31 credits. Four walks go out (1038-1041) and their fills
           return (1044-1051), each fill with a new credit.
1052-1059  The four responses are delivered, the drain ends, and every slice is cleared
1064       The last returned credit is the 32nd unused one, and the counter wraps from 31 to 0
1070       ``inv_cpl_valid`` pulses and four more lookups are taken. They miss, and their walk
           requests wait in the walker interface buffers from 1077 with no credit.
=========  ===================================================================================

The invalidation only sets the timing. The drain ends when the last fill returns, which is also
the moment the walker's credits are all home, so the counter wraps just before the completion.
Every later walk then waits for a credit that the walker believes it has already given.

Cause and fix
-------------

The walker model granted 32 credits. It drove its noise pulses while its own acknowledge was still
low, but it chose the noise for a cycle before it decided to raise the acknowledge in that cycle,
so one pulse could coincide with the rising ``ptw_link_ack``. The block counted that pulse as the
interface says, and the 32nd credit overflowed the counter.

A monitor in a scratch copy of the testbench flagged both events. Each of the 8 failing seeds had
one credit pulse on the first edge with the acknowledge high and then one wrap of the counter. None
of the 8 passing seeds had either. For example, seed 30::

  MON 310 credit pulse on the first edge with the acknowledge high
  MON 346 walker credit count wraps from 31 to 0

The RTL is unchanged. The walker model now sends noise only while ``ptw_link_req`` is high and its
acknowledge is low after that cycle's decision, so no noise reaches the acknowledge edge. It also
sends nothing after it has seen ``ptw_link_req`` low, as the interface requires. A counter that
saturates at 31 would survive such a walker, but it would hide the walker's error, so the counter
is left as the interface describes.

Results
-------

All runs are Verilator 5.046 builds of the repository's testbench, with the committed RTL. The
earlier walker model gave the same failures with the RTL from before the context-binding and
miss-queue answer changes, so neither change is involved.

=============================================  ====================  ====================
Run                                            Earlier walker model  Current testbench
=============================================  ====================  ====================
Directed case above                            hang                  pass in every seed
``+test=core_reset``, seeds 20 to 35           8 of 16 hang          no hang
``+test=core_reset +no_garbage``, 20 to 35     16 pass               not run
``+test=core_reset``, seeds 20 to 40           not run               20 pass, seed 32 fails
Every run listed in ``design.json``            not run               11 pass
=============================================  ====================  ====================

With the current testbench the runs of ``design.json`` report ``FIGURE hit_latency_cycles 7`` and
``FIGURE lookups_per_kcycle 3426``. A separate top-level random harness, kept outside the
repository, passed seeds 1 to 40 with the same RTL.

Seed 32 fails on a different check, and the block answers correctly there::

  ERROR 3007477 cycle 2707 [core_reset] port 1 hit an entry from before the core reset

A lookup held at the client during a 99-cycle reset (port 2, PASID 8101d, VPN 005500021, write)
was taken in the first cycle after it, walked, and installed its page. The probe of port 1 for
the same page was taken at the next completion and hit that new entry, with the same PPN. The
check treats every hit of a probe as a hit from before the reset, so it must leave out pages
walked after the reset.

Not checked
-----------

* A hang with the walker noise switched off (``+no_garbage``) was not reproduced, with the
  current RTL or with the earlier one, so no second cause is known.
* The four-state simulator was not run.
* The testbench does not check that its walker holds at most 31 unused credits, so an error of
  this kind in the model shows only as a hang.
