Interface
=========

Clownfish-GS has one core clock (``clk``), one register ring clock (``ring_clk``) and a reset for each.
Headers enter on a 128-bit valid/ready link and credits leave on a 64-bit valid/ready link, both on ``clk``.
Registers are reached over a daisy-chained ring on ``ring_clk``.
This chapter gives what is seen at the ports and registers, fully enough to verify the block from them.

Ports
-----

==============================  =======  ============  ===========================================
Port                            Dir      Clock         Meaning
==============================  =======  ============  ===========================================
``clk``                         in                     core clock, 892.86 MHz (1.12 ns)
``rst_n``                       in       async         core reset, active low
``ring_clk``                    in                     ring clock, 250 MHz, asynchronous to ``clk``
``ring_rst_n``                  in       async         ring reset, active low
``hdr_valid``                   in       ``clk``       a header is offered
``hdr_ready``                   out      ``clk``       the block takes a header this cycle
``hdr_data[127:0]``             in       ``clk``       header, format below
``crd_valid``                   out      ``clk``       a credit is offered
``crd_ready``                   in       ``clk``       the transmit scheduler takes it this cycle
``crd_data[63:0]``              out      ``clk``       credit, format below
``ring_in_valid``               in       ``ring_clk``  a ring word is offered to the block
``ring_in_ready``               out      ``ring_clk``  the block takes it this cycle
``ring_in_data[47:0]``          in       ``ring_clk``  ring word
``ring_out_valid``              out      ``ring_clk``  a ring word is offered by the block
``ring_out_ready``              in       ``ring_clk``  the next ring node takes it this cycle
``ring_out_data[47:0]``         out      ``ring_clk``  ring word
``scan_en``                     in       static        scan shift enable, 0 in functional mode
``test_mode``                   in       static        test mode, 0 in functional mode
``scan_in[35:0]``               in       shift         scan chain inputs
``scan_out[35:0]``              out      shift         scan chain outputs
==============================  =======  ============  ===========================================

A transfer takes place on a rising edge of its clock at which both valid and ready are high.
A sender keeps valid and data unchanged until the transfer.
Every output that is not a scan output is driven from a register.
Bits [63:33] of ``crd_data`` are always 0, and header bits [127:74], [3] and [2] are never read.
``scan_en`` and ``test_mode`` must be 0 in functional operation.

The block takes one header and sends one credit every cycle, sustained.
``hdr_ready`` falls only when some slice's retransmit-request or message-done queue holds more than 5 entries, which happens only when credits are made faster than the credit port takes them, for example while ``crd_ready`` is low.
``crd_ready`` may change in any cycle, including every cycle.

Header format
-------------

==========  ======================  ===============================================================
Bits        Field                   Meaning
==========  ======================  ===============================================================
[1:0]       kind                    0 data, 1 trimmed data (payload removed by the network), 2 and 3 reserved
[2]         scheduled               the packet was sent under a pull grant; a resend keeps the flag; not read by the block
[3]         reserved
[12:4]      slot                    receive slot id; bits [5:4] select the slice, bits [12:6] the slot within it
[25:13]     packet                  packet number within the message, 0 to 8,190
[37:26]     payload                 payload bytes of this packet, 0 to 2,048
[61:38]     length                  message length in bytes, the same on every packet of the message
[69:62]     unscheduled             packets that the sender sends without grants, the same on every packet; 128 and above mean 128
[73:70]     generation              message generation of the slot, the same on every packet of the message
[127:74]    reserved                not read; the transmit parser may put anything here
==========  ======================  ===============================================================

Packet *n* of a message carries payload bytes 2,048 *n* up to the message length, so a message has ``ceil(length / 2048)`` packets.
A header whose length gives more than 8,191 packets, or whose length is 0, is dropped and counted in ``DROPPED_LENGTH``.
A header of a reserved kind is dropped and counted in the spine's ``HEADERS_DROPPED``.
A header whose packet number is at or beyond the message's packet count is dropped and counted in ``DROPPED_LENGTH``.

Slots and generations
---------------------

Each slot is inactive after reset.
Each slot also keeps the generation of its latest message, 0 after reset.
A header for an inactive slot opens a message only if its generation is newer than the stored one, that is, if ``(generation - stored) mod 16`` is 1 to 7.
A header for an inactive slot whose generation is not newer is a late copy of a finished message and is dropped and counted in ``DROPPED_STALE``.
A header for an active slot whose generation differs from the stored one is dropped and counted in ``DROPPED_STALE``.
A host must therefore advance a slot's generation by 1 to 7 each time it reuses the slot, and start with a generation of 1 to 7 after a core reset.
A host must also not open generation *n* of a slot while a packet of an earlier generation *g* of that slot can still be delivered and ``(g - n) mod 16`` is 1 to 7, since such a late copy would look newer after the generation wraps.

When a message opens, its state is:

=====================  ==============================================================================
Field                  Value
=====================  ==============================================================================
packet count           ``ceil(length / 2048)``
remaining bytes        ``length``
received offset        0 (the window base: every packet below it has arrived)
granted offset         ``min(unscheduled, packet count)``; packets below it need no further grant
=====================  ==============================================================================

The header that opens the message is then processed as below.
Packets below the first granted offset are unscheduled, and every other packet needs a pull grant.
A sender must send at least the first packet of every message without a grant (unscheduled at least 1), because a slot opens only on a header of an unscheduled packet.

Header processing
-----------------

Headers are processed one at a time, in order of acceptance.
A dropped header changes nothing but its counter.
A header is checked for its length first, then for its generation, then for its packet number, then for its grant, and is counted once, under the first check that it fails.
Each header of an active message sees every effect of every header accepted before it.
Let *b* be the received offset, *p* the packet number, *g* the granted offset and *g0* the first granted offset, ``min(unscheduled, packet count)``.

* A header for an inactive slot that passes the generation and packet checks opens its message only if ``p < g0``.
  A header of a packet that needs a grant cannot open a message, so it is dropped and counted in ``DROPPED_STALE``.
* A packet is in the window if ``b <= p < b + 128``.
* A data header for a packet in the window that has not arrived before is taken only if ``p < g`` and the pull grant for *p*, if it has one, is no longer waiting to be picked (see Grant budget).
  Otherwise the packet was sent ahead of its grant, and the header is dropped and counted in ``DROPPED_STALE``.
  Nothing is recorded and nothing is asked for again, and the grant is sent in its turn, so the packet's resend under it is taken.
* A data header that is taken is a first arrival.
  Its bit is set, its payload is subtracted from the remaining bytes (not below 0), and the received offset advances to the lowest packet number at or above *b* that has not arrived (up to the packet count).
  If ``p >= g0``, one unit of grant budget is returned to the spine.
* A data header for a packet below *b*, or one whose bit is already set, is a duplicate.
  It changes nothing and is counted in ``DUPLICATES``.
* A trimmed header for a packet that has not arrived, or a data header for a packet at or beyond ``b + 128``, asks for the packet again.
  The packet goes to the slice's NACK coalescer and is counted in ``TRIMMED``.
  A trimmed header for a packet that has arrived is a duplicate.
* When the received offset reaches the packet count, the message is done.
  The slot becomes inactive, the slice sends a message done credit, and no grant for the message is committed afterwards.

Trimmed, duplicate and dropped headers never return budget.

Retransmit requests
-------------------

Each slice has one NACK coalescer, which holds at most one open range (slot, first packet, count from 1 to 16).
A packet asked for again extends the open range if it is of the same slot and generation and is the packet just after the range, and the range holds fewer than 16 packets.
Otherwise the open range is closed and the packet opens a new one.
A range is also closed when it holds 16 packets, and when ``COALESCE_HOLD`` cycles have passed since it was opened or last extended.
With ``COALESCE_HOLD`` at *H*, a packet accepted *H* + 1 cycles after the last packet of the range still extends it, and one accepted *H* + 2 cycles after it does not.
With ``COALESCE_HOLD`` at 0 a range is closed in the cycle after it was opened or extended unless the next header extends it or completes its message.
Each closed range leaves as one retransmit request credit.
If a message completes while the coalescer holds an open range for it, that range is dropped.
A message that completes up to *H* + 1 cycles after the range's last packet finds it open.
A request that has already left the coalescer can still reach the transmit scheduler after the message done credit of its message, because credits of different types are ordered by type.
The transmit scheduler matches credits to messages by slot and generation and discards a retransmit request for a message that has finished.
A trimmed copy of a packet that the open range already holds closes the range and opens a new one, so a packet can be asked for twice, and the second resend arrives as a duplicate.

With ``COALESCE_HOLD`` at 0, no other credit waiting and ``crd_ready`` high, a retransmit request leaves at most 12 cycles after the acceptance of the last header that its range holds.
A header is accepted at the edge at which ``hdr_valid`` and ``hdr_ready`` are high, and a credit leaves at the edge at which ``crd_valid`` and ``crd_ready`` are high.

Pull grants
-----------

A message can be granted packet *g* (its granted offset) while ``g`` is below its grant cap, ``min(packet count, b + 128)``.
Every pull grant credit names exactly one packet and advances the message's granted offset by one.
No packet is ever granted twice, and no packet is granted at or beyond its grant cap.

Each slice ranks up to ``RANK_DEPTH`` (16) active messages that still have packets to grant, by remaining bytes, smallest first (equal remaining bytes: in any order).
The first ranked message whose granted offset is below its cap is the slice's candidate, and the slice commits one grant a cycle from it into its grant queue at the spine, which holds 8 entries.
The spine sends a pull grant only while the outstanding grant count is below ``GRANT_LIMIT``.
A pull grant that waits in a queue keeps the remaining bytes with which it was committed, so a smaller message that becomes ranked later in the same slice is granted after at most 8 grants of others that were already queued.
The list holds exactly the ``RANK_DEPTH`` smallest active messages of the slice that still have packets to grant (any of several with equal remaining bytes at the last place), or all of them, after 135 consecutive cycles in which no header was for an unranked slot of that slice, no header changed a message's remaining bytes or opened or finished a message, and no message took its last grant.

Grant budget
------------

The spine counts outstanding pull grants in packets.
Each pull grant adds one unit when the spine picks it, one cycle before it is offered on the credit port.
Each first arrival with ``p >= g0`` takes one away, at the second edge after the slice reports it, and in each cycle the count becomes ``max(0, count + picked - returned)``.
A ring write to ``GRANT_OUTSTANDING`` sets the count, and wins over the changes of that cycle.

The count is exact.
Unless a ring write has set it since the last core reset, it equals the number of pull grants that have been picked and whose packets have not yet been taken, less the returns still on their way to the count.
Every unit that a pick adds is taken away by exactly one later event:

=========================================  ==============================================================
Event                                      Units that it takes away
=========================================  ==============================================================
first arrival of a packet with p >= g0     the unit of that packet's grant, which was picked before the packet was taken
core reset                                 every unit, together with every grant, message and queue
ring write to ``GRANT_OUTSTANDING``        the count is replaced; later returns are taken from the written value
=========================================  ==============================================================

No other event takes a unit away, and the count saturates at 0 only after a ring write has set it below the number of grants in flight.
A packet that needs a grant is taken only after its grant has been picked, so a grant is never committed for a packet that has already arrived, and every grant of a message has been picked before the message is done.
No grant is ever dropped or skipped once it has been committed.

The block takes *g0* from each header, because the state word holds no copy of it.
The count is exact as long as every header of a message carries the same length and unscheduled fields, as the header format requires.
A header that breaks this can return a unit that no pick added, or keep one until a ring write or a core reset.

A grant is waiting from its commit in the slice until the slice learns that the spine has picked it.
A data header that is accepted at the edge that ends cycle *n* is taken if the spine picked its grant in cycle *n* + 2 or earlier, and dropped if it picked the grant later or has not yet received it.
A grant that leaves the credit port at the edge that ends cycle *m* was picked in cycle *m* - 1 or earlier, so a packet sent after its grant has left the block is always taken.
A header whose grant has been picked but has not yet left the credit port follows the same rule, and the count stays exact either way.

Credit format
-------------

==========  ==============  ====================================================================
Bits        Field           Meaning
==========  ==============  ====================================================================
[1:0]       type            0 pull grant, 1 retransmit request, 2 message done; 3 is never sent
[10:2]      slot            receive slot id, as in the header
[23:11]     packet          granted packet, first packet of the range, or the packet count (message done)
[28:24]     count           1 for a grant, 1 to 16 for a retransmit request, 0 for message done
[32:29]     generation      the message's generation
[63:33]     reserved        0
==========  ==============  ====================================================================

The transmit scheduler resolves sender and peer from the slot id, which the block does not store.

Credit order
------------

In each cycle the spine picks one credit, in this order:

1. a retransmit request from any slice, slices taken in rotation (the slice after the last one served first);
2. a message done credit from any slice, in rotation;
3. the pull grant at the head of a slice's grant queue with the smallest remaining bytes, if the budget allows; on equal remaining bytes, the lower slice index.

Credits of one slice and one type leave in the order in which the slice made them.
Up to four credits picked before ``crd_ready`` fell (the pick register, the skid buffer and the port register) leave before any credit picked later, whatever their type.
A change of a slice's grant order reaches the credit port after at most 20 further grants of that slice: the 8 queued ones, the commits in flight and the credit registers.

Register ring
-------------

A ring word is 48 bits.

==========  ============  ==============================================================
Bits        Field         Meaning
==========  ============  ==============================================================
[31:0]      data          write data, or read data in a response
[39:32]     address       register address within the node
[42:40]     node          0 the spine, 1 to 4 slices 0 to 3
[43]        write         1 write, 0 read
[44]        response      0 request, 1 response
[45]        error         in a response: address not mapped, register read-only, or core in reset
[47:46]     reserved      sent as 0, passed on unchanged
==========  ============  ==============================================================

The ring runs from ``ring_in`` through the spine node, then slices 0, 1, 2 and 3, to ``ring_out``.
Each node is one register stage with valid/ready on both sides.
A node passes on every word that is not a request to itself.
A request to itself is carried out and leaves as a response with the same node, address and write bit, and with the register's value after a write or at a read.
A request to a node that does not exist leaves at ``ring_out`` unchanged, with the response bit still 0.
Words leave in the order in which they entered.
While a node waits for its own core-side access, it takes no new word.

Every register is in the ``clk`` domain, and an access crosses by a handshake, so a node takes about 4 ``ring_clk`` cycles for each of its own requests.
A request to a node whose core is in reset returns a response with the error bit set, and has no effect.
Bits [31:0] of an error response are 0.

Spine registers (node 0)
^^^^^^^^^^^^^^^^^^^^^^^^

=======  =====================  ======  ==========  ==================================================
Address  Name                   Access  Reset       Meaning
=======  =====================  ======  ==========  ==================================================
0x00     ``BLOCK_ID``           RO      0x0C1F0005  [31:8] identity 0x0C1F00, [7:0] revision (5 since release 1.5)
0x01     ``GRANT_LIMIT``        RW      122         [12:0] budget of outstanding pull grants, in packets
0x02     ``GRANT_OUTSTANDING``  RW      0           [12:0] outstanding pull grants; a write sets the count
0x03     ``HEADERS_IN``         RO      0           headers accepted, of every kind, modulo 2^32
0x04     ``CREDITS_OUT``        RO      0           credits sent, modulo 2^32
0x05     ``HEADERS_DROPPED``    RO      0           [15:0] headers of a reserved kind, saturating
=======  =====================  ======  ==========  ==================================================

The revision field of ``BLOCK_ID`` counts releases and metal-only revisions of the same base layers.
Each of its bits is driven by one of two tie cells, one high and one low, so a metal-only change can set any revision without new base layers (integration notes, metal-only changes).

The default of ``GRANT_LIMIT`` is one bandwidth-delay product: 400 Gb/s over a base round trip of 5 us is 250,000 bytes, or 122 packets of 2,048 bytes.

Slice registers (nodes 1 to 4)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=======  =====================  ======  ======  ==================================================
Address  Name                   Access  Reset   Meaning
=======  =====================  ======  ======  ==================================================
0x00     ``COALESCE_HOLD``      RW      0       [3:0] cycles that an open range waits for an extension
0x01     ``MESSAGES_ACTIVE``    RO      0       [7:0] active slots
0x02     ``MESSAGES_RANKED``    RO      0       [5:0] list entries, including fully granted ones that wait to leave
0x03     ``DROPPED_LENGTH``     RO      0       [15:0] headers with a bad length or packet number, saturating
0x04     ``DROPPED_STALE``      RO      0       [15:0] headers of an old or unexpected generation, or sent ahead of their grant, saturating
0x05     ``DUPLICATES``         RO      0       [15:0] duplicate arrivals, saturating
0x06     ``TRIMMED``            RO      0       [15:0] packets asked for again, saturating
0x07     ``NACK_RANGES``        RO      0       [15:0] retransmit requests made, saturating
=======  =====================  ======  ======  ==================================================

Unlisted bits read as 0 and ignore writes.
An access to an unmapped address, or a write to a read-only register, returns an error response and has no effect.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and may be asserted and released in any cycle, alone or together.
Each is synchronized inside the block, so its release takes effect a few cycles later.

==============  ===========================  =================================================================
Reset           Minimum low time             Effect
==============  ===========================  =================================================================
``rst_n``       32 ``clk`` cycles            Every slot is inactive with generation 0, the ranked lists, queues and coalescers are empty, the outstanding count is 0, the core registers hold their reset values, and ``hdr_ready`` and ``crd_valid`` are low.
``ring_rst_n``  8 ``ring_clk`` cycles        Every ring stage is empty, ``ring_in_ready`` and ``ring_out_valid`` are low, and a register access in flight is either done or not done.
==============  ===========================  =================================================================

A reset takes effect by the fourth rising edge of its own clock after its assertion, because the assertion is synchronized too, and from then on the ports behind it take no transfer and offer none until it has been released.
A transfer in the cycles before that edge may be lost.
The memories are not cleared: a slot's memory words are ignored until a header opens its message.
``hdr_ready`` rises within 10 ``clk`` cycles, and ``ring_in_ready`` within 7 ``ring_clk`` cycles, after the release of its reset, and a transfer in the first cycle in which it is high is taken.
During a core reset alone the ring keeps running, and requests to every node return error responses.
During a ring reset alone the core keeps running, and headers and credits flow as usual.
A packet from before a core reset that arrives after it finds its slot inactive with generation 0, so it opens a new message if its generation is 1 to 7 and it is unscheduled.
The transport must therefore discard packets from before a core reset, for example by restarting its connections, before they reach the block.

Scan shift always needs both resets before functional traffic, because shifting leaves the registers in any state.
``ring_rst_n`` must have been low for its minimum length before ``rst_n`` is released, since a word that shifting left in a ring node could otherwise write a register once the core is out of reset.
In test mode the reset synchronizers are bypassed, so ``rst_n`` and ``ring_rst_n`` drive the resets directly.

Requests that meet
------------------

Two requests meet when they act on one slot, list entry, queue, counter or register in one cycle, or so close together that the later one must see the earlier one.
This section gives the outcome of every such case, or states that their order is free.
Distances count ``clk`` edges between the acceptances of two headers at the header port.
The distributor and the slice add the same latency to every header, so two headers meet in their slice at the distance at which they were accepted.

Headers of one slot
^^^^^^^^^^^^^^^^^^^

Headers of one slot are processed exactly as if one at a time in order of acceptance, at every distance, back to back included.
No header waits for another, and every latency of this chapter holds at every distance.
The slice forwards each effect that the memories cannot yet return, from the source that the table names, and the slice chapter gives the stages.

==========  ======================================================================
Distance    Where the later header finds the earlier one's effect
==========  ======================================================================
1           the earlier header's result, from its result register, in the cycle in which the later header is processed
2           the earlier header's result, from its result register, one cycle earlier, beside the memory data
3           for the bitmap, the write that the memory takes at the edge of the later header's read, held for one more cycle in a register; for the state, the list entry or the earlier header's state write, which the memory has not yet taken; the slot flags, which it has already updated
4           the bitmap memory; for the state, the list entry or the earlier header's state write, which the memory takes at the edge of the later header's read
5 and more  the memories, the list and the slot flags
==========  ======================================================================

==============================================================================  ======================================================================
Headers of one slot                                                             Outcome
==============================================================================  ======================================================================
two data headers for one packet                                                 the first is a first arrival, the later one a duplicate counted in ``DUPLICATES``
a trimmed header, then a data header for its packet                             the packet is asked for again, although it has arrived since, and the request is sent unless that data header completes the message within *H* + 1 cycles; its resend arrives as a duplicate
a data header, then a trimmed header for its packet                             the trimmed header is a duplicate counted in ``DUPLICATES``, and nothing is asked for
a header that completes its message, then a header of the same generation       the later header is a late copy, dropped and counted in ``DROPPED_STALE``
a header that completes its message, then a header of a newer generation        the later header opens the new message on an empty window
a header that opens a message, then more headers of it                          each later header sees the message open, with the first header's packet recorded
a header, and the refill sweep's read of the same slot                          the sweep's read is discarded and the slot is read on a later pass; the header is not affected
==============================================================================  ======================================================================

Headers and the register ring
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

No register holds a setting or the state of one slot, so a ring access never meets a header on a slot.
The ring writes only ``COALESCE_HOLD`` of each slice and ``GRANT_LIMIT`` and ``GRANT_OUTSTANDING`` of the spine, and the register cases below give their outcomes.
A register access takes effect at one ``clk`` edge that the crossing chooses, between the edge at which its node takes the request and the edge at which the node offers the answer.
Its order against headers and credits within that span is free, so a header whose range is open while ``COALESCE_HOLD`` changes may be closed against the old or the new value.

Grants, list entries and message done
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

================================================================================================  ======================================================================
Case                                                                                              Outcome
================================================================================================  ======================================================================
a grant committed from a list entry in the cycle in which a first arrival reinserts that entry    both take effect: the entry is reinserted with its new key and the advanced granted offset, so no packet is granted twice or skipped
a grant that would be committed from a message in the cycle in which the message completes        no grant is committed from it; the next candidate of the list commits instead
a grant committed from the list's last entry in the cycle in which the entry is evicted           the state word written back includes the commit
a pull grant and the message done credit of one slot, made in one cycle or 1 to 4 cycles apart    cannot occur in that order: every grant of a message is picked before its last packet is taken, so its done credit is made later and leaves after it; the message is then spent, so no grant is committed in the cycle of the done or later
a data packet in the window at or above the granted offset (sent without its grant)               dropped and counted in ``DROPPED_STALE``; the grant is committed and sent in its turn, and the resend under it is the first arrival that takes its unit away
a data packet at or beyond ``b + 128``                                                            asked for again, as any packet beyond the window; nothing is recorded, so nothing is returned
a data packet whose grant waits in the spine's grant queue (0 to 8 grants ahead of it)            dropped and counted in ``DROPPED_STALE``; the grant leaves in its turn and adds its unit, which the resend under it takes away
a data packet whose grant has been picked but has not yet left the credit port                    taken if its grant was picked in cycle *n* + 2 or earlier, else dropped (Grant budget); either way the count stays exact, and if it is taken, the copy sent under the grant arrives as a duplicate
a message with unscheduled 0                                                                      never opens: every header of it needs a grant, so each is dropped and counted in ``DROPPED_STALE``, and no credit is made for it
================================================================================================  ======================================================================

A message done credit and a pull grant of one slot are never both waiting at the pick, because a message is done only after every one of its grants has been picked.
A sender that follows this chapter never adds to ``DROPPED_STALE`` except through a core reset or a generation fault.

Queues and credits
^^^^^^^^^^^^^^^^^^

================================================================================  ======================================================================
Case                                                                              Outcome
================================================================================  ======================================================================
a push and a pop of an empty NACK or done queue of the spine in one cycle         the entry passes straight to the pick and is never stored; its queue credit returns as for a stored entry
a push and a pop of a NACK or done queue that holds entries                       the head leaves and the new entry is stored behind the others, so order is kept
a push into an empty grant queue                                                  the grant can be picked from the next cycle; a push and a pop of a grant queue that holds entries both take effect
a queue credit spent by a slice and returned to it in one cycle                   the slice's count for that queue does not change
a credit returned to a slice that has spent all of them                           the slice can spend it in the second cycle after the pick that popped the queue, and the entry is on its output pins in the third
a closed range and a request sent from the slice's NACK queue in one cycle        the queue's head is sent and the range is stored behind it; message done entries behave the same
a pick into the credit buffer at the edge at which the port takes a credit        both take effect; with ``crd_ready`` high a credit leaves at every edge, with no gap
a pull grant picked in a cycle in which budget returns reach the count            the count becomes ``max(0, count + 1 - returned)``; at most one return reaches the count in a cycle, because the block takes one header a cycle and every slice takes the same number of cycles to report it
a budget return of a slice in each cycle, back to back                            every return counts
retransmit requests, or message done credits, of several slices in one cycle      taken in rotation (credit order)
================================================================================  ======================================================================

Registers
^^^^^^^^^

====================================================================================  ======================================================================
Case                                                                                  Outcome
====================================================================================  ======================================================================
a ring write to ``GRANT_OUTSTANDING`` in a cycle with a pull grant pick or returns    the written value wins, and the pick and the returns of that cycle are not counted
a ring write to ``GRANT_LIMIT`` in a cycle with a pick                                the pick of that cycle is allowed by the old limit, and the new limit applies from the next cycle
a ring write to ``COALESCE_HOLD`` while a range is open                               from the next cycle the open range is closed against the new value, with its age counted from its opening or last extension, so a range whose age has reached the new value closes at once
a read of a counter or of ``GRANT_OUTSTANDING`` in a cycle with an event              the value before that cycle's count
a read of ``GRANT_OUTSTANDING`` while budget returns are on their way to the spine      the count without them; a first arrival accepted at the edge that ends cycle *a* is in the count from the edge that ends cycle *a* + 8, so the value may exceed the number of picked grants whose packets have not been taken by up to three returns per slice
a write and then a read of one register                                               answered in ring order; the read returns the written value unless traffic or a reset has changed the register since
requests to one node, or to several nodes                                             each node serves its own requests one at a time, and every word leaves the ring in the order in which it entered
a write that meets a core reset                                                       answered normally, after taking effect before the reset, or with the error bit and no effect; after the reset the register holds its reset value either way
a write that meets a ring reset                                                       done or not done, never in part; its answer may be lost, and ``COALESCE_HOLD`` then holds the old or the new value
====================================================================================  ======================================================================

Resets
^^^^^^

The core reset is common to the spine and all four slices, so no slice is ever in core reset alone, and a ring access meets the reset of every node at once.

============================================================  ======================================================================
Case                                                          Outcome
============================================================  ======================================================================
a ring request to any node while ``rst_n`` is applied         answered with the error bit, with bits [31:0] at 0, and no effect
a ring request that meets the assertion of ``rst_n``          either done and answered normally or refused with the error bit, never done in part
a ring request just after the release of ``rst_n``            may still be refused for up to 3 ``ring_clk`` cycles after ``hdr_ready`` rises
a header offered while ``rst_n`` falls                        one accepted up to the fourth ``clk`` edge after ``rst_n`` falls is discarded by the reset
credits waiting when ``rst_n`` falls                          discarded; a credit that leaves up to the fourth edge has left
packets granted before a core reset that arrive after it      they find their slots inactive with generation 0; one of generation 8 to 15 or 0 is dropped as stale; one of generation 1 to 7 is dropped as stale if ``p >= g0`` and otherwise opens a new message like any first header; none of them returns a unit
ring words in flight when ``ring_rst_n`` falls                lost; a request that its node is serving is done or not done
============================================================  ======================================================================

Timing at the ports
-------------------

Port delays count from the mean arrival of the block's clock at its own registers.
Neighbouring logic must be clocked so that its registers see the same edge at the same time, within the skew that the chip's clock plan allows.
Inputs may change 0 ps after that edge (hold) and must settle at most 560 ps after it (headers), 504 ps after it (``crd_ready``) or 1.6 ns after the ``ring_clk`` edge (ring inputs).
Outputs are valid 560 ps (``hdr_ready``), 504 ps (credit outputs) and 1.6 ns (ring outputs) before the next edge, and hold 0 ps after it.
