==========================
Auckland-IOTLB interface
==========================

This document gives what you see at the ports and registers of
``iotlb_top`` and at the boundary of the hardened slice ``iotlb_slice``. It
is written so that a testbench can check the block from it. The design, its
pipeline and its timing are given in the Auckland-IOTLB specification.

Every port is synchronous to ``clk`` except the APB ports, which are
synchronous to ``apb_pclk``, and the two resets and ``scan_mode``, which are
asynchronous. A transfer on a valid/ready interface happens at a rising edge
of its clock at which valid and ready are both high.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 11 53

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``trN_req_valid``
     - in
     - 1
     - ``clk``
     - Request on port N (N = 0 to 3)
   * - ``trN_req_ready``
     - out
     - 1
     - ``clk``
     - Port N takes a request
   * - ``trN_req_data``
     - in
     - 72
     - ``clk``
     - Request word
   * - ``trN_rsp_valid``
     - out
     - 1
     - ``clk``
     - Response on port N
   * - ``trN_rsp_ready``
     - in
     - 1
     - ``clk``
     - The client takes the response
   * - ``trN_rsp_data``
     - out
     - 60
     - ``clk``
     - Response word
   * - ``ptw_link_req``
     - out
     - 1
     - ``clk``
     - Walker link request, four-phase
   * - ``ptw_link_ack``
     - in
     - 1
     - ``clk``
     - Walker link acknowledge
   * - ``ptw_req_valid``
     - out
     - 1
     - ``clk``
     - One walk request
   * - ``ptw_req_data``
     - out
     - 66
     - ``clk``
     - Walker request word
   * - ``ptw_req_credit``
     - in
     - 1
     - ``clk``
     - One credit for one walk request
   * - ``ptw_fill_valid``
     - in
     - 1
     - ``clk``
     - One fill, always accepted
   * - ``ptw_fill_data``
     - in
     - 53
     - ``clk``
     - Fill word
   * - ``inv_req_valid``
     - in
     - 1
     - ``clk``
     - Invalidation request
   * - ``inv_req_ready``
     - out
     - 1
     - ``clk``
     - The block takes an invalidation
   * - ``inv_req_data``
     - in
     - 60
     - ``clk``
     - Invalidation word
   * - ``inv_cpl_valid``
     - out
     - 1
     - ``clk``
     - One-cycle pulse, one per invalidation, in order
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     - Byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - ``apb_pclk``
     - End of the access
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - Error, valid with ``apb_pready``
   * - ``scan_mode``
     - in
     - 1
     - static
     - Test mode, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 116
     - ``clk``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 116
     - ``clk``
     - Scan chain outputs

Word layouts
============

Request
-------

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Bits
     - Field
     - Meaning
   * - [71:52]
     - PASID
     -
   * - [51:16]
     - VPN
     - 4 KB virtual page number
   * - [15:4]
     - Source tag
     - Returned unchanged in the response
   * - [3:0]
     - Access
     - Bit 0 read, bit 1 write, bit 2 execute, bit 3 privileged

Response
--------

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Bits
     - Field
     - Meaning
   * - [59:48]
     - Source tag
     - The request's source tag
   * - [47:46]
     - Status
     - 0 hit, 1 answered by a walk, 3 fault, 2 never
   * - [45:10]
     - PPN
     - 4 KB physical page number of the requested page
   * - [9:6]
     - Permissions
     - Same bit order as the access field
   * - [5:2]
     - Attributes
     - As the walker returned them
   * - [1:0]
     - Page size
     - 0 4 KB, 1 2 MB, 2 1 GB, 3 512 GB

A fault response carries zero PPN, permissions, attributes and page size.

Walker request
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Bits
     - Field
     - Meaning
   * - [65:46]
     - PASID
     -
   * - [45:10]
     - VPN
     -
   * - [9:6]
     - Access
     - The missing request's access type
   * - [5:0]
     - Miss ID
     - Slice [5:3], miss-queue entry [2:0]

Fill
----

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Bits
     - Field
     - Meaning
   * - [52:47]
     - Miss ID
     - As sent in the walker request
   * - [46]
     - Fault
     - The walk faulted for the requested access
   * - [45:10]
     - PPN
     - 4 KB physical page number of the requested page
   * - [9:6]
     - Permissions
     -
   * - [5:2]
     - Attributes
     -
   * - [1:0]
     - Page size
     - Size of the mapping, encoded as in the response

Invalidation
------------

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Bits
     - Field
     - Meaning
   * - [59:58]
     - Type
     - 0 all, 1 PASID, 2 PASID and range, 3 reserved and treated as all
   * - [57:38]
     - PASID
     - Ignored for type 0
   * - [37:2]
     - VPN
     - Used by type 2 only
   * - [1:0]
     - Size
     - Range of 2^(9 x size) pages, aligned, encoded as the page size

Translation ports
=================

A client sends requests on ``trN_req_*`` and takes responses on
``trN_rsp_*``. Both directions follow the same rules:

* Once valid is high, it stays high with the data unchanged until the
  transfer. The block holds ``trN_rsp_valid`` the same way, except across a
  core reset.
* The block's ready and valid outputs never depend on the client's valid
  or ready in the same cycle. ``trN_req_ready`` comes straight from a flop.
  A client's ready may depend on ``trN_rsp_valid``.
* The block can hold ``trN_req_ready`` low for any number of cycles, while
  the port's issue window is full, while an invalidation is in progress and
  while the core is in reset.
* The client can hold ``trN_rsp_ready`` low for any number of cycles.

Every request gets exactly one response on its own port, with its source
tag. Responses return in any order and are matched by source tag, even for
two requests to one page on one port. The block does not check the tags, so
a client that needs to tell its responses apart keeps its outstanding tags
distinct.

The status tells where the answer came from. A hit (0) was answered from the
TLB. Status 1 means the answer came from a walk's fill, either the request's
own walk or a walk that it joined. A fault (3) means the walk faulted for
the request's access. Wherever the order of two events is free, a request
can see either status 0 or 1, and you should check the translation rather
than the status. Every response carries the result of a walk for the
request's PASID and VPN, issued after the last invalidation covering that
page that completed before the request was accepted. A response of status 0
or 1 always has permissions that allow the request's access.

For a 2 MB, 1 GB or 512 GB page, the walker returns the PPN of the requested
4 KB page and the size of the mapping. The block caches it as a 4 KB entry,
so other 4 KB pages of the same mapping walk on their first use.

Responses waiting for a port hold entries of the landing buffers. A port
that holds ``trN_rsp_ready`` low can therefore stall the other ports once
those buffers fill, and it also holds up any invalidation, which waits for
every earlier response to be delivered.

Walker link
===========

Bring-up
--------

The link uses a four-phase handshake:

#. After the core reset ends, the block waits until it sees
   ``ptw_link_ack`` low, and then raises ``ptw_link_req``.
#. The walker discards every walk and fill from earlier work, raises
   ``ptw_link_ack``, and from the next cycle on sends its credits.
#. ``ptw_link_req`` falls only when the core reset asserts, which it does at
   once and asynchronously. The walker then lowers ``ptw_link_ack``.

The walker must react to every change of ``ptw_link_req`` within 16
``clk`` cycles, and must send no credit or fill after it has seen
``ptw_link_req`` low. It must not lower ``ptw_link_ack`` while
``ptw_link_req`` is high. The block counts credits and fills from the first
edge at which it sees ``ptw_link_ack`` high.
The link is up while both are high, and ``STATUS`` bit 16 shows it.

Credits, requests and fills
---------------------------

Each edge at which ``ptw_req_credit`` is high gives the block one credit,
and each walk request uses one. A credit counts only while the link
is up. The block's counter has 5 bits, so the walker must not grant more
than 31 credits that have not been used. The counter starts at zero after
every core reset.

Each edge at which ``ptw_req_valid`` is high carries one walk request, and
the block sends one only with a credit. There is no ready. A walk request
counts only while the link is up, and the walker must ignore one that it
sees while ``ptw_link_req`` is low.

The walker answers every walk request with exactly one fill, in any order.
Each edge at which ``ptw_fill_valid`` is high carries one fill, with the
request's miss ID. The
block takes every fill at once. It ignores fills while ``ptw_link_ack`` is
low and drops a fill whose miss ID has no walk outstanding. At most 64 walks
are outstanding, one per miss ID.

Set the fault bit when the walk finds no valid translation or when the
translation's permissions do not allow the request's access. A fault is
returned to every request that waits on that walk, and it is never cached.

Invalidation link
=================

An invalidation is transferred on ``inv_req_*`` by valid and ready, under
the same rules as a translation request. The block takes one invalidation at
a time. After the transfer edge, ``inv_req_ready`` and every
``trN_req_ready`` are low until the invalidation completes.

The block first drains. It waits until every translation request accepted
at or before the invalidation's transfer edge has had its response
delivered. Then it applies the invalidation, as the specification describes
under Invalidations, and pulses ``inv_cpl_valid`` high for one cycle. The
readies rise again in the cycle of the pulse. There is no ready for the
completion. Completions come in the order of the invalidations, once
each.

You can rely on these rules:

* Every translation request accepted at or before the transfer edge is
  answered before ``inv_cpl_valid`` pulses. Its answer can show the mapping
  before or after the change.
* No translation request is accepted after the transfer edge and before the
  completion.
* A request accepted after the transfer edge is never answered from an
  entry that the invalidation covers. It is answered by a walk issued after the
  invalidation was accepted, or from an entry that such a walk installed.

The coverage of each type is:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Type
     - Entries removed
   * - All, reserved
     - Every entry of every PASID
   * - PASID
     - Every entry of the PASID
   * - PASID and range
     - Every 4 KB entry of the PASID whose VPN lies in the aligned range of
       2^(9 x size) pages that contains the given VPN

A 4 KB invalidation removes only the 4 KB entry of its VPN. When you change
a mapping of 2 MB or more, invalidate a range of at least that size.

APB registers
=============

The APB slave follows the AMBA 3 APB protocol with wait states and errors,
and every write is a whole 32-bit word. An access starts on ``apb_psel`` in
its setup phase (``apb_penable`` is not looked at) and crosses to the core
registers and back through a four-phase request and acknowledge. The table
counts ``apb_pclk`` cycles from the setup phase to the cycle with
``apb_pready`` high, both included.

.. list-table::
   :header-rows: 1
   :widths: 60 12 28

   * - Access
     - Cycles
     - Result
   * - With the crossing idle (at least one idle cycle since the previous
       access, or right after an access that ended because the core side
       was not ready)
     - 5
     - As the register answers
   * - Setup phase right after the previous access's last cycle
     - 6
     - As the register answers
   * - Setup phase in the first cycle that begins after ``apb_presetn``
       rises
     - 6
     - As the register answers
   * - Setup phase in the cycle in which ``apb_presetn`` rises
     - 7
     - As the register answers
   * - While the core side is not ready
     - 2
     - Error

These accesses complete with ``apb_pslverr`` high, ``apb_prdata`` zero and
no effect:

* an access to an address that is not in the map, including one that is not
  a multiple of 4,
* a write to any register but ``CTRL``,
* an access while the core side is not ready. The core side is not ready
  from the assertion of ``rst_n`` until it has left reset and seen the
  request of any earlier access low, and the APB side sees this through a
  two-flop synchronizer.

``apb_pslverr`` is high only in the cycle with ``apb_pready`` high. A
successful write returns zero on ``apb_prdata``, which holds its last value
between accesses.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 17 43

   * - Offset
     - Register
     - Access
     - Reset value
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x1074_0100
     - Block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0001
     - See below
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_0000 until the walker link is up
     - See below
   * - 0x010
     - ``HITS``
     - RO
     - 0
     - Responses of status hit
   * - 0x014
     - ``MISSES``
     - RO
     - 0
     - Responses of status 1, answered by a walk
   * - 0x018
     - ``FAULTS``
     - RO
     - 0
     - Responses of status fault
   * - 0x01C
     - ``INVALIDATIONS``
     - RO
     - 0
     - Completed invalidations
   * - 0x020
     - ``FAULT_LOG``
     - RO
     - 0
     - Latest fault response

.. list-table:: ``CTRL``
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - [0]
     - Count enable
     - The four counters count while this bit is 1. Every write to ``CTRL``
       writes it, so write 0x3 to clear the counters and keep counting.
   * - [1]
     - Clear counters
     - Writing 1 sets the four counters to zero. Reads as 0.
   * - [2]
     - Clear fault log
     - Writing 1 sets ``FAULT_LOG`` to zero. Reads as 0.
   * - [31:3]
     - Reserved
     - Read as 0, writes ignored

.. list-table:: ``STATUS``
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - [5:0]
     - Active IDs
     - Number of active context IDs, 0 to 32
   * - [13:8]
     - Flushing IDs
     - Number of flushing context IDs
   * - [16]
     - Link up
     - ``ptw_link_req`` and ``ptw_link_ack`` are both high
   * - [17]
     - Invalidation busy
     - An invalidation has been accepted and has not completed

.. list-table:: ``FAULT_LOG``
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - [31]
     - Valid
     - A fault response has been delivered since the log was cleared
   * - [29:28]
     - Port
     - Port of the latest fault response
   * - [11:0]
     - Tag
     - Source tag of the latest fault response

The counters count responses when they are delivered at a port (valid and
ready at one edge), up to four in a cycle, and invalidations when
``inv_cpl_valid`` pulses. A response counts when the count enable is 1 at the
edge where it is delivered, and a read shows it three cycles later. A read
shows an invalidation two cycles later. The count enable gates invalidation
completions in the same way. A response delivered at the edge of a ``CTRL``
write counts under the old enable. The counters are 32 bits wide and wrap. A
``CTRL`` write with bit 1 set zeroes them at its edge, and the responses and
invalidation completions at that edge or the one before are not counted.
Each fault delivered at edge E overwrites Port and Tag of ``FAULT_LOG`` at
E + 1, with the highest-numbered port when several deliver a fault at E, and
a read shows it two cycles after E. The count enable does not affect ``FAULT_LOG``, and clearing the
counters does not clear it. A ``CTRL`` write with bit 2 set wins over a fault
delivered at the same edge or the one before. Reading a register has no side
effect.
Every register is in the core domain and takes its reset value on a core
reset. An APB reset alone leaves every register as it was.

Scan ports
==========

``scan_in[k]`` and ``scan_out[k]`` are the ends of chain k. Chains 0 to 19
are the top's own, and chain 20 + 12 s + k is chain k of slice s. ``scan_en``
selects shift in every scan flop and opens every clock gate. ``scan_mode``
is held at 1 for the whole of a test and at 0 in functional use.

Slice boundary
==============

The hardened slice is instantiated eight times as ``g_slice[s].u_slice``.
Slices 0 to 3 form the north row and slices 4 to 7 the south row, each
numbered west to east. Every slice output comes from a flop, and every slice
input is captured by a flop. The input valids and levels also feed the root
clock gate's enable. Every port is synchronous to ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 7 8 67

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, into the root clock gate at the pin
   * - ``rst_n``
     - in
     - 1
     - Synchronized core reset, registered again in the spine
   * - ``scan_en``
     - in
     - 1
     - Clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     - Slice chains
   * - ``req_valid``
     - in
     - 1
     - One request, sent only with a request credit
   * - ``req_data``
     - in
     - 60
     - Slice request word
   * - ``req_credit``
     - out
     - 1
     - Pulse, one request-queue entry freed
   * - ``rsp_valid``
     - out
     - 1
     - One response, sent only with a landing-buffer credit
   * - ``rsp_data``
     - out
     - 62
     - Port [61:60], response word [59:0]
   * - ``rsp_credit``
     - in
     - 1
     - Pulse, one landing-buffer entry freed
   * - ``walk_valid``
     - out
     - 1
     - One walk request, sent only with a walk credit
   * - ``walk_data``
     - out
     - 48
     - Slice walk word
   * - ``walk_credit``
     - in
     - 1
     - Pulse, the top took one walk request
   * - ``fill_valid``
     - in
     - 1
     - One fill, always accepted
   * - ``fill_data``
     - in
     - 50
     - Slice fill word
   * - ``clear_req``, ``clear_ack``
     - in, out
     - 1
     - Four-phase clear of every entry
   * - ``range_req``, ``range_ack``
     - in, out
     - 1
     - Four-phase range sweep
   * - ``range_ctx``, ``range_vpn``, ``range_size``
     - in
     - 5, 36, 2
     - Range, stable while ``range_req`` is high
   * - ``flush_mask``
     - in
     - 32
     - Level per context ID, the ID is flushing
   * - ``flush_done``
     - out
     - 32
     - Level per context ID, computed every cycle: the slice has flushed
       the ID and holds no request with it
   * - ``inv_done``
     - out
     - 1
     - Pulse, one page invalidate has taken effect

.. list-table:: Slice request word
   :header-rows: 1
   :widths: 20 25 55

   * - Bits
     - Field
     - Meaning
   * - [59]
     - Operation
     - 0 lookup, 1 page invalidate
   * - [58:57]
     - Port
     - Port that the response returns to
   * - [56:45]
     - Source tag
     -
   * - [44:41]
     - Access
     -
   * - [40:36]
     - Context ID
     -
   * - [35:0]
     - VPN
     -

.. list-table:: Slice walk word
   :header-rows: 1
   :widths: 20 25 55

   * - Bits
     - Field
     - Meaning
   * - [47:43]
     - Context ID
     -
   * - [42:7]
     - VPN
     -
   * - [6:3]
     - Access
     -
   * - [2:0]
     - Entry
     - Miss-queue entry

.. list-table:: Slice fill word
   :header-rows: 1
   :widths: 20 25 55

   * - Bits
     - Field
     - Meaning
   * - [49:47]
     - Entry
     - Miss-queue entry
   * - [46]
     - Fault
     -
   * - [45:0]
     - PPN, permissions, attributes, page size
     - As bits [45:0] of the fill word

Credits
-------

After reset the top holds 4 request credits for each slice, and each slice
holds 4 landing-buffer credits and 2 walk credits. Each edge at which a
credit pulse is high returns one credit. Neither side sends without a credit, so the
receiver always takes what it is sent. The top sees every slice output one
cycle late, and the credit counts are sized for it. A page invalidate uses a
request credit like a lookup and is answered by ``inv_done`` instead of a
response.

Four-phase levels
-----------------

``clear_req`` and ``range_req`` follow the four-phase rule. The top raises
the request, the slice raises the acknowledge when it is done, the top
lowers the request, and the slice lowers the acknowledge. The top raises the
request again only after it has seen the acknowledge low. ``clear_ack``
rises once every valid bit is clear and every open miss entry is marked not
to be installed. ``range_ack`` rises after a full pass of 256 sets that
started after ``range_req`` rose.

The top raises ``clear_req`` only for an invalidate all and ``range_req``
only for a range invalidation of size 1 to 3, after the invalidation's
transfer. Both handshakes are over, with request and acknowledge low at every
slice, before ``inv_cpl_valid`` pulses.

``flush_mask[id]`` and ``flush_done[id]`` follow the same rule for each ID,
with two differences that the specification describes under Releasing a
flushing ID. ``flush_done[id]`` also falls while the mask is high whenever a
request with the ID enters the slice, and the top keeps the mask low for at
least 4 cycles after a release.

Root clock gate
---------------

A slice's ports are quiet when no valid or credit pulse is high at them,
every four-phase level equals its acknowledge, every request sent to the
slice has been answered by ``rsp_valid`` or ``inv_done``, every walk has had
its fill, and every request, landing-buffer and walk credit has come back.
Once the ports of a slice have been quiet for 64 cycles, its root clock gate
passes no edge until the next command arrives. The bound covers the installs
of filled miss entries that can still run behind quiet ports, at most eight
of them, each followed by the three cycles that its entry stays open.

Where requests meet
===================

The table gives the outcome wherever two requests, or a request and an
internal operation, can meet on one page, one context or one resource. Where
it says that the order is free, either outcome shown is correct and a
testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two ports, one page, the page cached
     - Both hit with the same translation. The order of the responses is
       free.
   * - Two ports, one page, not cached, same access type
     - One walk. The second request joins the first's miss entry if that
       entry is open when the second misses, and is answered with status 1
       from the same fill. If the install is already done when it reads the
       set, it hits with status 0. Which of the two happens is free.
   * - Two ports, one page, not cached, different access types
     - Each request walks for its own access and gets its own result, so a
       read never gets the fault of a write. The second fill to install
       rewrites the way that the first installed. The order of the two
       installs is free.
   * - Two ports missing on one new PASID
     - One pending context entry and one ID, in the same cycle or cycles
       apart. Both requests carry that ID. At most one ID is allocated per
       cycle, so two different new PASIDs in one cycle are allocated in
       successive cycles, in a free order.
   * - A lookup against a fill of its page
     - See the table below, stage by stage.
   * - A fill for a page that is already valid in the set
     - It rewrites that way. A set never holds two valid ways with the same
       context ID and VPN.
   * - A lookup against a sweep slot in its set
     - If the sweep clears the entry in an earlier slot, the lookup misses
       and walks. Otherwise it hits. The order is free. A sweep clears only
       entries of flushing IDs, whose translations stay correct for the
       requests that still carry those IDs.
   * - A lookup against an invalidation of its page
     - They never meet in a slice. A request accepted before the
       invalidation is answered before it acts, and one accepted after
       sees its effect, as the rules of the invalidation link say.
   * - A fill for a context that has been evicted
     - Its ID is still flushing, because a slice does not report done while
       a miss entry holds the ID. The waiting requests are answered with
       the fill, and nothing is installed.
   * - A request waiting at the top while its context is evicted
     - It keeps its ID and is served. The ID is not released while the
       request is held at the top or in a slice, nor for 4 cycles after it
       leaves the top.
   * - A hit whose permissions do not allow the access
     - It is treated as a miss and walks with its own access. The fill
       rewrites the way and the response has status 1, or the walk faults,
       the response has status 3 and the entry stays as it was.
   * - An invalidation with misses outstanding
     - It waits until those misses are answered and their responses
       delivered, and then acts. No earlier walk installs after it.
   * - An invalidation while a sweep is under way
     - A clear takes effect at once in every set, and the sweep carries on.
       A range joins the next pass, so it can take up to two passes. A
       PASID invalidation completes without waiting for the sweep of the
       PASID's old ID.
   * - A lookup of the same page and access as a miss entry answered
       without an install (a fault, or a flushing context ID)
     - While the entry is open the lookup joins it and gets the same
       answer. Otherwise it walks again. Which happens is free.
   * - Two invalidations
     - The second is not accepted until the first completes.
   * - Two fills for one slice in successive cycles
     - Both are stored in their miss entries. The order of their installs
       is free.
   * - An APB access during a core reset
     - It completes with ``apb_pslverr`` high and ``apb_prdata`` zero, and
       has no effect.
   * - A landing-buffer credit returned to an idle slice
     - The slice's root clock gate stays open while any credit is
       outstanding, so the credit is counted.

A lookup against a fill of its page
-----------------------------------

A fill installs in two slots, a read of the set and then a write of one way.
No lookup takes a slot between the two. The outcome for a lookup of the same
page, context ID and access type depends on where the lookup is when the
fill arrives and installs.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Lookup
     - Outcome
   * - Not yet at the slice, or in the request queue (E2), and its read slot
       comes after the install write
     - It hits the new entry, status 0.
   * - Its read slot (E3) comes before the install's read slot, or the fill
       arrives while it is in E3 or E4
     - It misses and joins the fill's miss entry, which is still open, and
       is answered from the fill, status 1. No second walk is made.
   * - Already in the miss queue, joined to the fill's entry
     - Answered from the fill, status 1.
   * - Its read slot came before the install write, and its miss is decided
       after the write
     - The entry stays open for three cycles after the write, which covers
       this lookup. It joins and is answered from the fill, status 1.

A lookup of the same page with a different access type never joins. It
hits the new entry if its read slot comes after the install write and the
permissions allow its access, and otherwise it walks for its own access.
A lookup that finds the fill's entry closed to merging walks anew.

Resets at the ports
===================

A core reset alone drops every request that has not been answered, without
a response, and clears every context and TLB entry. An APB reset alone
touches only the APB slave. The tables give what you see on each link when a
reset asserts in the middle of a transfer.

.. list-table:: Core reset (``rst_n``) alone
   :header-rows: 1
   :widths: 25 75

   * - Link
     - What you see
   * - Translation request
     - ``trN_req_ready`` falls as soon as ``rst_n`` falls, so no request is
       accepted during the reset. A request presented then stays pending at
       the client and is taken after the reset. ``trN_req_ready`` rises at
       the fourth ``clk`` edge after ``rst_n`` rises, and ``inv_req_ready``
       no later.
   * - Translation response
     - A response can still be transferred at the first ``clk`` edge after
       ``rst_n`` falls. After that edge ``trN_rsp_valid`` is low until a
       request accepted after the reset is answered.
   * - Walker link
     - ``ptw_link_req`` falls as soon as ``rst_n`` falls. The block raises
       it again after the reset once it sees ``ptw_link_ack`` low.
   * - Walker requests and credits
     - The credit count restarts at zero. Credits and fills are ignored
       until ``ptw_link_ack`` is high again. A walk request seen while
       ``ptw_link_req`` is low is ignored by the walker.
   * - Walker fills
     - A fill for a walk issued before the reset is dropped, because the
       walker discards it before it acknowledges, and the block ignores
       fills until then.
   * - Invalidation request
     - ``inv_req_ready`` falls as soon as ``rst_n`` falls. An invalidation
       accepted before the reset and not completed gets no completion. Its
       effect holds, because every entry is gone.
   * - Invalidation completion
     - A pulse can still be seen at the first ``clk`` edge after ``rst_n``
       falls, and none after it until a new invalidation completes.
   * - APB
     - The APB slave keeps running. The outcome of an access depends on its
       phase when the reset asserts, as the table APB access across a core
       reset alone gives. An access whose setup phase begins three or more
       ``apb_pclk`` cycles after ``rst_n`` rises completes normally.
   * - Slice links
     - The slices enter and leave reset two edges after the top. Every
       credit count, level and queue starts again from its reset value.

.. list-table:: APB reset (``apb_presetn``) alone
   :header-rows: 1
   :widths: 25 75

   * - Link
     - What you see
   * - APB
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are cleared, and
       ``apb_pready`` is low from the moment ``apb_presetn`` falls. The
       master does not see the access in progress complete. The outcome
       depends on its phase, as the table APB access across an APB reset
       alone gives.
   * - Every other link
     - No effect. Translation, walker and invalidation traffic continues,
       and the registers keep their values.

.. list-table:: APB access across a core reset alone
   :header-rows: 1
   :widths: 40 60

   * - Phase when ``rst_n`` falls
     - Outcome of the access
   * - Request raised, not yet seen by the core side
     - Not performed. Error, ``apb_prdata`` zero.
   * - Core side serving, answer not yet back
     - It may have taken effect, but the reset clears every register.
       Error, ``apb_prdata`` zero.
   * - Acknowledge raised, not yet seen by the APB side
     - Normal completion with the answer if the acknowledge reaches the APB
       side before the loss of core readiness does, otherwise an error.
   * - Acknowledge seen, request falling
     - Already complete. The crossing returns to idle.
   * - Started while the core side is not ready
     - Completes at once with an error, ``apb_prdata`` zero.

.. list-table:: APB access across an APB reset alone
   :header-rows: 1
   :widths: 40 60

   * - Phase when ``apb_presetn`` falls
     - Outcome of the access
   * - Setup phase, request not yet raised (an access that takes 6 cycles
       in the access lengths under APB registers raises its request at the
       end of its first access cycle)
     - Not performed.
   * - Request raised, up to the acknowledge
     - Performed exactly once in the core registers. The answer is
       discarded.
   * - Completion cycle (``apb_pready`` high)
     - Already performed. ``apb_pready`` falls at once, so the master does
       not see the completion.
   * - First access after the reset
     - Waits for the synchronizer's release and for the crossing to go
       idle, then completes normally.

The bridge sees an APB reset at the first ``apb_pclk`` edge after
``apb_presetn`` falls, and the phase in the table is the one at that edge.
An access whose request rises at that edge is therefore performed exactly
once, even when ``apb_presetn`` fell during its setup phase.

When both resets assert together, each domain behaves as above, the access
in progress is not answered, and the block starts from its reset state. The
next access after both releases completes normally. After each reset ends, a transfer offered in the
first cycle is taken as soon as the port's ready rises. The minimum lengths
of the resets are given in the specification under Resets.
