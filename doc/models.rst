Protocol models
===============

Two Murphi models check the replay rules of Clownfish-GS before and beside the RTL.
``make model`` builds each model with rumur, compiles the verifier with ``cc -O2 -mcx16`` and runs it with two threads.
The target is not part of CI.
It also runs five variants, each with one rule broken, and fails unless every variant fails with its expected error, so the models are seen to find faults.
Figures below are from ``make model`` with rumur 2025.02.02.

=======================  ==========  =============  ==============  ====================================
Model                    States      Rules fired    Time            Result
=======================  ==========  =============  ==============  ====================================
message protocol         593,213     2,726,966      50 s            no error, liveness proved
slot pipeline            183,781     1,470,280      6 s             no error
=======================  ==========  =============  ==============  ====================================

Message protocol
----------------

The message model holds a sender and the receiving slice with its spine for two receive slots.
Slot 0 carries two messages in turn and slot 1 one, so two messages are open at once and slot 0 is reused with a new generation.
A message has 2 or 3 packets of 2 bytes, the last one 1 byte, and 1 or 2 unscheduled packets.
The sizes are scaled down with the rule shapes kept: a window of 2 packets for 128, a range of 2 packets for 16, a grant limit of 2, and generations modulo 4 with "newer" meaning 1 ahead (modulo 16 and 1 to 7 in the block).
The network holds up to 3 headers in any order, may trim any untrimmed header at any time (resends included), and may deliver one header twice.
Credits travel back in any order, up to 3 at once.

The receiver follows the header processing, retransmit request, pull grant and grant budget sections of the interface chapter.
The coalescer holds one open range, and its hold may end in any cycle, which covers every ``COALESCE_HOLD``.
A header, grant, retransmit request or message done that no state expects is an error, for example a grant for a message that is not open or a header of a new generation reaching a slot that is still open.

The model checks these properties:

* no packet is granted twice, below the unscheduled packets or beyond its message (at the sender);
* no grant reaches past the grant cap, and no scheduled packet arrives outside its window;
* the remaining bytes equal the length less the payload of every arrived packet, so nothing is counted twice;
* the outstanding grant count equals the granted packets of open messages that have not arrived;
* every packet that the receiver lacks is pending at the sender, in the network, in the open range, in a credit, or not yet granted;
* from every state every message can complete (rumur liveness), which covers deadlock and a message left without grants.

Left out: core and ring resets, ring writes to ``GRANT_LIMIT`` and ``GRANT_OUTSTANDING``, the length checks, the ranked order (the spine may grant either open message), the grant queues and the credit order at the port (the pipeline model has the queue).

Slot pipeline
-------------

The pipeline model is one slice clocked cycle by cycle, as specified in the message slice chapter.
Each header is an operation in S0 to S3 that never stalls.
The state memory (bitmap, remaining bytes, received offset and active flag of each slot) is read at the edge that ends S0 and written at the edge that ends S3, and a read and a write of one address at one edge return the old word.
S1 merges the S3 result of the operation two ahead and the write of the operation three ahead, and S2 merges the S3 result of the previous operation.
Two slots have one message of 2 packets each, a window of 2 positions addressed by packet number modulo 2, and one unscheduled packet, so the window base advances across both positions and clears them.
In each cycle the input is no header or a data header for any packet of either slot, so headers of one slot meet at every distance from 1 to 4, and duplicates occur.

The ranked list has 2 entries, sorted by remaining bytes and updated from S3.
In S3 the candidate, taken from the list as it stood at the start of the cycle, commits one grant into a grant register when the slice holds a queue credit.
The grant enters a spine queue of 2 entries in the next cycle, the spine may pop the head in any cycle, and the queue credit returns one cycle after the pop.

The model checks that the state each operation writes equals the state of a sequential reference that applies the headers in order, that no packet is issued twice, that no grant is committed at or beyond the received offset plus the window, that queue credits plus queued grants plus credits in flight equal the queue depth, that every committed grant is issued or queued, and that the list stays sorted.

Left out: trimmed headers and the coalescer (they leave the slot state unchanged), message opening, generations and slot flags, the list lookup in place of the state read, the refill sweep, the reserve, eviction with write-back, spent entries and the grant budget.
The model follows the forwarding table of the message slice chapter as it stood when the model was written.

Counterexamples
---------------

The fifth variant returns budget for a trimmed scheduled arrival, the leak that the design review found, and fails the budget invariant in 255 states.
It is a check of the model, not a new finding.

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
                                   a message, as the interface chapter states).
forwarding three ahead             With the write of the operation three ahead not forwarded, a duplicate header of
                                   slot 0 at distance 3 from the header that completed slot 0 reads the word from
                                   before that header, finds the message still open, and writes that stale word back,
                                   so the finished message is open again.
                                   Changed: nothing, the slice chapter already forwards this write; the variant keeps
                                   the check honest.
                                   Bench case: same-slot headers at distance 3 with other slots between them.
=================================  ==================================================================================

Decisions
---------

The writer of the models had to decide the following, and each needs a sentence in the interface chapter:

* The transmit side matches retransmit requests and pull grants to messages by slot and generation, and discards a retransmit request for a message that has finished, because credits of different types can reach it in either order.
* Every message has at least one unscheduled packet.
* A host must not open generation *n* of a slot while a packet of an earlier generation *g* of that slot can still be delivered and ``(g - n) mod 16`` is 1 to 7.
* A trimmed duplicate of a packet that is already in the open range closes that range and opens a new one, so the packet can be asked for twice. The model accepts this, because the second resend arrives as a duplicate and returns no budget.
* The outstanding grant count never reaches its floor of 0 in the model, because resets and ring writes are left out. The floor is covered only by the bench.
