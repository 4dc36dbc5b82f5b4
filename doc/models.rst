Protocol models
===============

Two Murphi models check the replay rules of Clownfish-GS before and beside the RTL.
``make model`` builds each model with rumur, compiles the verifier with ``cc -O2 -mcx16`` and runs it with two threads.
The target is not part of CI.
The message model runs in two configurations, because a run with both kinds of extra packet copy does not finish in five minutes.
``make model`` also runs six variants, each with one rule broken, and fails unless every variant fails with its expected error, so the models are seen to find faults.
Figures below are from one ``make model`` run with rumur 2025.02.02 on the model files of release 1.2.

==============================  ==========  =============  ==============  ====================================
Model                           States      Rules fired    Time            Result
==============================  ==========  =============  ==============  ====================================
message protocol, early send    445,898     2,126,575      40 s            no error, liveness proved
message protocol, duplicate     1,703,752   8,626,557      146 s           no error, liveness proved
slot pipeline                   131,156     889,280        6 s             no error
==============================  ==========  =============  ==============  ====================================

Message protocol
----------------

The message model holds a sender and the receiving slice with its spine for two receive slots.
Slot 0 carries two messages in turn and slot 1 one, so two messages are open at once and slot 0 is reused with a new generation.
A message has 2 or 3 packets of 2 bytes, the last one 1 byte, and 1 or 2 unscheduled packets.
The sizes are scaled down with the rule shapes kept: a window of 2 packets for 128, a range of 2 packets for 16, a grant queue of 2 entries for 8, a grant limit of 2, and generations modulo 4 with "newer" meaning 1 ahead (modulo 16 and 1 to 7 in the block).
The network holds up to 3 headers in any order and may trim any untrimmed header at any time (resends included).
Credits travel back in any order, up to 3 at once, except that a message done credit never passes a pull grant of its own message.

The receiver follows the header processing, retransmit request, pull grant and grant budget sections of the interface chapter with the rule of release 1.2.
A packet at or above its message's first granted offset is taken only after its pull grant was picked, so a packet whose grant is not committed, or is committed but still waits in the grant queue, is dropped.
A header for an inactive slot opens a message only if its packet is below the first granted offset.
A first arrival returns one unit exactly when its packet is at or above the first granted offset, and the scheduled flag is not read.
The slice commits a grant into its queue from either open message, and the spine picks the queue head while the count is below the limit, adding one unit.
The coalescer holds one open range, and its hold may end in any cycle, which covers every ``COALESCE_HOLD``.

The sender may break the rules once in each run.
In the early-send configuration, it sends one packet of slot 1 ahead of its grant, and the copy may arrive before the grant is committed, while it waits in the queue, or after its pick.
In the duplicate configuration, the network delivers one header twice instead.
In both, one core reset may come at any time.
It clears every slot to inactive with generation 0, the coalescer, the grant queue and the count, and the transmit side restarts its connections, which ends every open message and discards every credit.
Headers in the network at or above their first granted offset stay and arrive late.
After the reset each slot starts again from generation 1, and a sender opens no generation while a late header of that generation is still in the network.
Late copies of finished messages arrive in both configurations.

A header, grant, retransmit request or message done that no state expects is an error, for example a grant for a message that is not open, a grant left in the queue when its message finishes, or a header of a new generation reaching a slot that is still open.

The model checks these properties:

* no packet is granted twice, below the unscheduled packets or beyond its message (at the sender);
* no grant reaches past the grant cap, and no granted packet arrives outside its window;
* the remaining bytes equal the length less the payload of every arrived packet, so nothing is counted twice;
* the outstanding count equals the number of picked grants of open messages whose packet has not been taken;
* every packet that the receiver lacks is pending at the sender, in the network, in the open range, in a credit, in the grant queue, or not yet granted;
* from every state every message completes or is ended by the reset (rumur liveness), which covers deadlock and a message left without grants, with the rule-breaking send in the run.

Left out: ring resets, ring writes to ``GRANT_LIMIT`` and ``GRANT_OUTSTANDING``, the length checks, the drop counters, the ranked order (the slice may commit for either open message), and the credit order at the port beyond a done credit following the grants of its message.
More than one reset, a send ahead of its grant on slot 0, and an early send and a duplicate in one run are left out to keep each run under five minutes.
A late header below its first granted offset from before a core reset is left out, because it opens a message by design and the transport must discard it.

Slot pipeline
-------------

The pipeline model is one slice clocked cycle by cycle, as specified in the message slice chapter.
Each header is an operation in S0 to S3 that never stalls.
The state memory (bitmap, remaining bytes, received offset and active flag of each slot) is read at the edge that ends S0 and written at the edge that ends S3, and a read and a write of one address at one edge return the old word.
S1 merges the S3 result of the operation two ahead and the write of the operation three ahead, and S2 merges the S3 result of the previous operation.
Two slots have one message of 2 packets each, a window of 2 positions addressed by packet number modulo 2, and one unscheduled packet, so the window base advances across both positions and clears them.
In each cycle the input is no header or a data header for any packet of either slot, so headers of one slot meet at every distance from 1 to 4, duplicates occur, and a packet can come before its grant.

The ranked list has 2 entries, sorted by remaining bytes and updated from S3.
In S3 the candidate, taken from the list as it stood at the start of the cycle, commits one grant into a grant register when the slice holds a queue credit.
The grant enters a spine queue of 2 entries in the next cycle, the spine may pop the head in any cycle, and the pop reaches the slice, returning its queue credit, one cycle later.
In S1 the grant check compares the packet with the list entry's granted offset and with the waiting grants (the grant register, the queue, and a popped grant until its pop reaches the slice), all as they stand in that cycle.
A first arrival needs the check passed, and its return is counted at S3.

The model checks that the state each operation writes equals the state of a sequential reference that applies the headers in order, that the grant check passes exactly when the packet is unscheduled or its grant was popped in the cycle of the header's acceptance or earlier, that no packet is issued twice, that no grant is committed at or beyond the received offset plus the window, that the outstanding count equals the popped grants whose packet has not been taken, that queue credits plus queued grants plus credits in flight equal the queue depth, that every committed grant is issued or queued, and that the list stays sorted.

Left out: trimmed headers and the coalescer (they leave the slot state unchanged), message opening with the first granted offset of a message opened by an operation still in S2 or S3, generations and slot flags, the list lookup in place of the state read, the refill sweep, the reserve, eviction with write-back, spent entries, the slice's copy of its waiting grants, which holds only their slots and gives their number (the model keeps the waiting grants' packet numbers), the two-cycle delay of a return to the count, and the grant limit and core reset.
The model follows the forwarding table of the message slice chapter as it stood when the model was written.

Variants
--------

==============================  ==============================================================  ========================================
Variant                         Rule broken                                                     Fails with
==============================  ==============================================================  ========================================
requests after done             the transmit side takes a retransmit request for a finished     a retransmit request for a message that
(duplicate)                     message as an error                                             is not open
no unscheduled packet           a message may have 0 unscheduled packets                        liveness
(early send)
generation wrap (duplicate)     slot 0 carries four messages, so its generation wraps           a late copy opened a slot
trimmed return (early send)     a trimmed arrival of a granted packet returns a unit            outstanding count invariant
release 1.1 rule (early send)   a first arrival is taken without its grant, returns a unit by   outstanding count invariant
                                the scheduled flag, and any newer header opens a slot
forwarding three ahead          S1 does not merge the write of the operation three ahead        a header missed the effect of an
(pipeline)                                                                                      earlier header
==============================  ==============================================================  ========================================

Counterexamples
---------------

The trimmed-return variant is the leak that the design review found, and the release 1.1 variant is the leak that the rule of release 1.2 removes.
Both are checks of the model.

Each counterexample is kept in ``tests/cases`` as the rule sequence that rumur printed, and becomes a testbench case.

=================================  ==================================================================================
Case                               Description
=================================  ==================================================================================
request after done                 Packet 1 of a two-packet message is delivered twice and one copy is trimmed.
                                   The trimmed copy opens a range, and the range closes into a retransmit request.
                                   The untrimmed copy then completes the message, and the sender takes the message
                                   done credit before the retransmit request.
                                   Changed: the transmit side discards a retransmit request whose slot and generation
                                   name no open message.
                                   Bench case: a trimmed and an untrimmed copy of the last packet, the request and the
                                   done credit both sent, no further credit for the slot.
no unscheduled packet              A message with 0 unscheduled packets is never opened, because a slot opens only on
                                   a header and no packet is sent without a grant.
                                   Changed: every message has at least 1 unscheduled packet.
                                   Bench case: none, the rule binds the sender.
generation wrap                    Slot 0 is reused three times while a late copy of its first message stays in the
                                   network. After the fourth generation finishes, the copy's generation is newer than
                                   the stored one and it opens the slot as a new message.
                                   Changed: a rule for the host on how far a slot's generation may advance while
                                   packets of an earlier generation can still be delivered.
                                   Bench case: a late copy of generation *g* delivered to an inactive slot whose stored
                                   generation is *g* + 8 (dropped and counted in ``DROPPED_STALE``) and *g* + 9 (opens
                                   a message if its packet is below the first granted offset, as the interface chapter
                                   states).
forwarding three ahead             With the write of the operation three ahead not forwarded, a header for packet 1 of
                                   slot 0 at distance 3 from the first arrival of packet 0, with two headers of slot 1
                                   between them, reads the word from before that arrival. It is dropped, because
                                   packet 1 has no grant, but it writes that stale word back, so the arrival of
                                   packet 0 is lost.
                                   Changed: nothing, the slice chapter already forwards this write; the variant keeps
                                   the check honest.
                                   Bench case: same-slot headers at distance 3 with other slots between them, the
                                   later one a packet dropped for want of its grant.
early copy after the pick          A message of 2 packets with 1 unscheduled opens on packet 0. The sender sends
                                   packet 1 ahead of its grant. The slice commits the grant for packet 1 and the spine
                                   picks it (count 1). The early copy of packet 1 then arrives, is taken because its
                                   grant was picked, returns the unit (count 0) and completes the message. With credits
                                   in any order, the sender took the message done credit before the pull grant.
                                   Changed: nothing in the block, whose done credit is made after the grant's pick and
                                   leaves after it. The model now keeps that order.
                                   Bench case: with ``crd_ready`` high, packet 1 sent ahead of its grant and accepted
                                   after the pull grant has left the credit port. Expected: the copy is a first
                                   arrival, the message done credit leaves after the pull grant, ``GRANT_OUTSTANDING``
                                   reads 0 once the return is counted, and the resend under the grant is counted in
                                   ``DUPLICATES``.
release 1.1 budget leak            Under the release 1.1 rule, slot 1 has a message of 2 packets with 1 unscheduled,
                                   and the sender sends packet 1 ahead of its grant. The copy reaches the inactive
                                   slot first, opens the message and is taken as a first arrival. It carries the
                                   scheduled flag but returns nothing, because the count is 0. The slice then commits
                                   the grant for packet 1, which has arrived, and the spine picks it (count 1). No
                                   first arrival of packet 1 can follow, so the unit is never returned.
                                   Changed: the rule of release 1.2. The copy is dropped because packet 1 is not below
                                   the first granted offset, and in an open slot it would be dropped because its grant
                                   is not committed.
                                   Bench case: a message of 2 packets with 1 unscheduled, packet 1 sent first and
                                   without a grant, then packet 0. Expected: packet 1 dropped and counted in
                                   ``DROPPED_STALE``, packet 0 opens the message, the pull grant for packet 1 leaves,
                                   the resend of packet 1 completes the message, and ``GRANT_OUTSTANDING`` reads 0 at
                                   the end. The same with packet 1 sent after packet 0 has opened the message, and
                                   with it accepted while its grant waits in the grant queue (``crd_ready`` low).
=================================  ==================================================================================

Decisions
---------

The writer of the models had to decide the following, and the interface chapter states each:

* The transmit side matches retransmit requests and pull grants to messages by slot and generation, and discards a retransmit request for a message that has finished, because credits of different types can reach it in either order.
* A pull grant of a message leaves the credit port before the message done credit of that message, because every grant of a message is picked before its last packet is taken.
* A packet sent ahead of its grant that arrives after the grant's pick is taken, and the resend under the grant arrives as a duplicate.
* Every message has at least one unscheduled packet.
* A host must not open generation *n* of a slot while a packet of an earlier generation *g* of that slot can still be delivered and ``(g - n) mod 16`` is 1 to 7.
* After a core reset the transport must still discard packets from before it. The rule of release 1.2 keeps the count exact for every such packet, but one below its first granted offset opens a message, and one of a generation that the host reuses after the reset is taken into the new message.
* A trimmed duplicate of a packet that is already in the open range closes that range and opens a new one, so the packet can be asked for twice. The model accepts this, because the second resend arrives as a duplicate and returns no budget.
* The floor of 0 on the outstanding count never acts in the models, because every return has a picked, untaken grant behind it, core reset included. Only a ring write to ``GRANT_OUTSTANDING`` can make it act, and that is covered only by the bench.
