Message slice
=============

A message slice (``message_slice``) tracks 128 inbound message slots.
It takes at most one header a cycle from the spine's header distributor, records each packet in a loss bitmap, keeps each message's state, asks for lost packets again through its NACK coalescer and commits pull grants for the messages with the fewest remaining bytes.
Four instances sit around the spine, and each talks to it only through the registered ports listed in the partition boundary chapter.
What is seen at the block's ports and registers is specified in the interface chapter, and this chapter refines it for one slice.

Units
-----

=================  ====================  =================================================================
Unit               Module                Job
=================  ====================  =================================================================
intake             ``slice_intake``      S0 register of the header, packet count, length check, first granted offset
slot flags         ``slot_flags``        active, ranked and generation of every slot, in flops
refill sweep       ``refill_sweep``      picks an active unranked slot for each free state read cycle
update engine      ``update_engine``     S0 compares, S1 merge, S2 header processing, S3 result and bitmap writes
window advance     ``window_advance``    first missing packet above the window base, the bits that the base passes, completion
ranked list        ``rank_list``         sorted entries, reserve, grant commit, state write port
NACK coalescer     ``nack_coalescer``    retransmit ranges of up to 16 packets
output             ``slice_output``      queues and credit counts toward the spine, ``intake_ready``, ``budget_return``
output queue       ``credit_queue``      one first-in first-out queue of the output unit
slice registers    ``slice_registers``   register map of the slice node and its counters
ring node          ``ring_node``         ring hop and the crossing of register accesses to ``clk``
memory wrapper     ``sram_2p_128x64``    one ``fakeregfile_128x64`` macro (instance ``u_macro``)
=================  ====================  =================================================================

The three memories are instances ``u_bitmap_low``, ``u_bitmap_high`` and ``u_state`` of ``sram_2p_128x64``.
The wrapper holds both enables low while ``scan_en`` is high, so that scan shift never reads or writes an array.
The project's own model of the macro (``models/fakeregfile_128x64.v``) has the pins of the kit's LEF, reads synchronously, keeps its read data while ``ren_in`` is low, applies the write mask bit by bit (1 writes the bit), and returns the old word when one address is read and written at the same edge.

Memories and word layouts
-------------------------

Every memory has one word per slot, addressed by the slot number within the slice.
The memories are never cleared.
A word is only used while its slot is active, and the header that opens a message writes full words.

The loss bitmap holds one bit per packet of a 128-packet window, at bit position ``packet mod 128``.
``u_bitmap_low`` holds positions 0 to 63 and ``u_bitmap_high`` positions 64 to 127.
A set bit means that the packet has arrived.
Every position stands for exactly one packet number in the window from the received offset *b* to *b* + 127, so the bits that the window base passes are cleared in the write that advances the base.

The state word in ``u_state`` is laid out as follows.

=======  ====================  ==============================================================
Bits     Field                 Meaning
=======  ====================  ==============================================================
[23:0]   remaining bytes       message length less the payload of every first arrival, not below 0
[36:24]  packet count          ``ceil(length / 2048)``, 1 to 8,191
[49:37]  received offset       window base *b*; every packet below it has arrived
[62:50]  granted offset        *g*; packets below it need no further grant
[63]     spent                 *g* has reached the packet count, so the message is never ranked again
=======  ====================  ==============================================================

The memory copy of a state word is valid only while its message is active and not ranked.
While a message is ranked, its list entry holds the valid copy, and the memory copy is stale until the entry leaves the list and writes it back.

Every write uses a mask of all ones.
A bitmap half is written when the header sets a bit in it or advances the window base, and both halves are written by the header that opens a message.

Slot flags
----------

Three arrays of flops hold, for each slot, whether it is active, whether it is ranked (its message has a list entry) and the generation of its latest message (4 bits).
Core reset clears all three.
The arrays are written in groups of eight slots behind clock gates, and a core reset opens every gate.
A flag change made by an operation in S3 is seen by an operation that is in S1 in the following cycle.
A one-packet message opens and finishes in one operation, which leaves its slot inactive with the new generation.

Pipeline
--------

Each header becomes one operation that passes stages S0 to S3 in consecutive cycles and never stalls.
Stage S0 is the cycle in which the header sits in the slice's intake register, one cycle after it was on the ``hdr_*`` pins.

=====  =======================================================================================================
Stage  Work
=====  =======================================================================================================
S0     intake register; packet count and length check; slot compares against the operations in S1, S2 and S3; read addresses to the three memories; the state read is given to the refill sweep when the slot is ranked
S1     memory read data about 0.24 ns after the edge; list lookup by slot; merge with the operation in S3, the operation after S3 and the last state write; decode of the packet's bitmap position; compare with the waiting grants
S2     merge with the operation now in S3 (the previous header); generation, packet and grant checks; window check, duplicate check, remaining-bytes subtraction, window advance and completion
S3     result register; bitmap writes; granted offset from the list or the state write history; list action and the decision of the state write; inputs to the coalescer, the done queue and the budget return
S4     state write register to the state memory; list entries, slot flags and the coalescer's open range hold the operation's effect; the grant committed in S3 is in the grant output register
S5     NACK output register toward the spine
=====  =======================================================================================================

The following table counts from a header that is on the ``hdr_*`` pins in cycle *n*, with ``COALESCE_HOLD`` at 0 and every credit free.

==================  =========  ==============================================================
Output              Cycle      Path
==================  =========  ==============================================================
``budget_return``   *n* + 5    S3 in *n* + 4, output register
``done_valid``      *n* + 5    S3 in *n* + 4, done output register (the queue is bypassed when empty)
``nack_valid``      *n* + 6    S3 in *n* + 4, open range in *n* + 5, closed unless the next operation extends it, NACK output register
==================  =========  ==============================================================

A grant is committed in the cycle in which its list entry is the candidate and is on the ``grant_*`` pins in the next cycle.

Forwarding
^^^^^^^^^^

A header that is in S0 in cycle *t* reads the memories at the edge that ends cycle *t*.
An operation writes the bitmap memories from its S3 register, and the write is captured at the edge that ends its S3 cycle, so a bitmap read misses the writes of the three operations before it.
The state write is decided in S3 and held for one cycle in a register, from which the state memory takes it at the edge that ends S4.
A state read therefore misses the state writes decided in the two cycles before it, besides the results of the headers ahead of it.
Every source that a read cannot see is forwarded, newest first.

=====================================  =====  ===============================================================
Source                                 Where  Fields
=====================================  =====  ===============================================================
S3 result of the previous operation    S2     bitmap, remaining bytes, packet count, received offset, active, generation
S3 result of the operation two ahead   S1     the same fields
bitmap write after S3 (three ahead)    S1     bitmap
state write decided in the last cycle  S1     whole state word, whether written by an operation or by the list
list entry of the slot                 S1     remaining bytes, packet count, received offset
state write decided two cycles ago     S1     whole state word; the list entry takes precedence
slot flags                             S1     active and generation, including the effect of the operation three ahead
=====================================  =====  ===============================================================

A forwarded result is used only when it is from a header of the same slot, and a dropped header's result equals the state that it read.
The list entry and the state write decided in the last cycle can never both name the slot, because a slot leaves the list only by a state write or by finishing, and enters it only through the list's insert port.
A slot written two cycles ago may have entered the list since, so the list entry is newer than that write.
A header for a ranked slot does not read the state memory, and it always finds its fields in one of these sources.

The granted offset and the spent bit are not forwarded in S1 and S2, because headers never change them.
In S1 the granted offset is taken from the same source as the other fields (the list entry, the two newest decided state writes or memory), and the spent bit from the state writes or memory.
In S3 they are taken from the list entry if the slot is ranked at that time, else from the state writes decided while the header was in S1 and S2, else from the S1 value.
This covers a message that leaves the list while its header is in flight.

Header processing
^^^^^^^^^^^^^^^^^

The checks are made in this order, and the first that fails drops the header.

1. Length 0, or a length that gives more than 8,191 packets: dropped, counted in ``DROPPED_LENGTH``.
2. An inactive slot and a generation that is not newer (``(generation - stored) mod 16`` not 1 to 7), or an active slot and a different generation: dropped, counted in ``DROPPED_STALE``.
3. A packet number at or beyond the packet count (the header's own for an inactive slot, the stored one for an active slot): dropped, counted in ``DROPPED_LENGTH``.
4. An inactive slot and a packet number at or above the header's first granted offset *g0*: dropped, counted in ``DROPPED_STALE``.

A header that passes for an inactive slot opens the message with the state of the interface chapter and an empty bitmap, and is then processed on that state.
The update engine processes such a header on the empty window beside the processing of the forwarded state and selects the result at the end of S2, so that opening adds no logic to the same-slot loop.

With *b* the received offset, *p* the packet number and *M* the bitmap, a header is processed as follows.

* A data header with ``b <= p < b + 128`` and its bit clear is a first arrival if its grant check passes, and is dropped and counted in ``DROPPED_STALE`` if it fails (below).
  Its bit is set and its payload is subtracted from the remaining bytes, not below 0.
  If ``p >= g0``, ``budget_return`` pulses once.
* A first arrival with ``p = b`` advances the window base to the first clear position above *b*, searched upward from ``b + 1`` and wrapping once around the 128 positions.
  If every position is set, the base advances by 128.
  The positions from the old base up to the new base are cleared.
  Because no bit at or above the packet count is ever set, the base never passes the packet count.
* When the new base equals the packet count, the message is done.
  This is found beside the search, as "no packet between *b* + 1 and the packet count is missing", so the count compare does not follow the search.
  The slot becomes inactive, a message done entry (slot, packet count, generation) enters the done queue, and the message's list entry and any open coalescer range of the message are dropped.
* A data header with ``p < b``, or with its bit set, is a duplicate, counted in ``DUPLICATES``.
  A trimmed header for a packet that has arrived is also a duplicate.
* A trimmed header for a packet that has not arrived, and a data header with ``p >= b + 128``, go to the coalescer and are counted in ``TRIMMED``.

Grant check
^^^^^^^^^^^

A packet that needs a grant is taken only once the spine has picked its grant, which keeps the outstanding count exact (interface chapter, grant budget).
The output unit keeps the slot of every grant that it has committed and holds no queue credit for, at most 8, in commit order.
Grants of one message are committed in packet order, so the *q* waiting grants of a message are its packets ``g - q`` to ``g - 1``.
The check passes when ``g - p > q``, where *g* is the granted offset that S1 found and *q* the number of entries that hold the slot.
Both are taken in S1 from the list, the state writes and the copy as they stand in that cycle, so a commit or a pop is seen by both or by neither.
A grant enters the copy at the edge at which the list advances its granted offset, and leaves it at the edge that ends the cycle in which ``grant_pop`` is high.
The result is registered into S2.
For a message that an operation still in S2 or S3 has opened, the memory and the list do not hold the new message yet and no grant of it can have been committed, so S2 takes the header's own test ``p < g0`` instead.
The check therefore adds one gate, fed by registers, to the first-arrival term of the same-slot loop.

Refill sweep
------------

The sweep holds a picked slot, chosen from the slots that are active and not ranked.
In each cycle in which the header in S0 is for a ranked slot, or there is no header, the state read port is free, and the sweep reads its picked slot.
After a read, or when the picked slot is no longer a candidate, the next candidate after it, wrapping, is picked.
The pick is one cycle old, so a read of a slot that has just been ranked or has finished is possible, and is dropped in S3.

The sweep's read goes through S1 to S3 beside the header operations.
It is dropped if the operation beside it or any operation ahead of it that has not yet written the memory names the same slot, if a state write decided between the second cycle before its S0 and the cycle before its S3 named it, or if in S3 the slot is ranked, inactive or spent.
The state writes are checked in S1 (the two before S0), S2 and S3, because a slot that the one-cycle-old pick names may have entered the list and been evicted again while its read was in flight, and the word that the read returns would then be older than the written-back one.
A surviving read enters the reserve if the reserve is empty or holds a larger key, and if neither the reserve nor the list's insertion of that cycle already holds the slot.

The reserve is one register with a slot's whole state word and its grant room.
It is emptied when an operation in S3 names its slot, so it never holds a stale word.

Ranked list
-----------

The list has ``RANK_DEPTH`` entries (16 to 48; 16 in this design, see the sizes in the specification overview), each with a valid bit, the slot, the generation, the whole state word, its grant room (the grant cap less the granted offset, 0 to 128) and whether its cap is the packet count.
Valid entries form a prefix, sorted by remaining bytes, smallest first.
An entry that is inserted or reinserted goes after every other entry with the same or a smaller key.
The order among equal keys is free, because a message that is unranked when its key is set enters later through the refill sweep, which visits slots in slot order, and the state word does not record when a key was set.

Only messages that are active and not spent enter the list.
In each cycle the list takes at most one removal and one insertion at its edge.
The slot compare for the operation in S3 is made while the operation is in S2 and moves with the entries, so S3 starts from a registered match.
The list's action for the operation in S3 is as follows.

============================================  ======================================================================
Operation in S3                               List action
============================================  ======================================================================
header of a ranked slot, first arrival        the entry is reinserted with its new key and received offset in the same cycle
header of a ranked slot, message done         the entry is removed
header of a ranked slot whose entry is spent  the entry is removed and its word is written back by the header's own state write
header of an unranked active slot that is     inserted; if the list is full, the first spent entry, else the tail, is evicted and written
not spent, with the list not full, a spent    back by the header's state write
entry present or a key below the tail's
other header of an unranked slot              the header writes its own state word if it opened the message or was a first arrival
============================================  ======================================================================

When the operation does not use the insertion, the reserve is inserted if the list has a free entry after the operation's removal, or if a spent entry is present or its key is below the tail's and the state write port is free for the evicted entry.
When neither uses the removal and the state write port is free, the first spent entry leaves the list and is written back.

Assertions in the list check every cycle of every simulation that valid entries form a prefix, are sorted and name distinct slots, and that an entry inserted or reinserted in one cycle is in the list with its new key in the next.

Grant issue
-----------

The grant cap of an entry is ``min(packet count, b + 128)``.
The candidate is the first entry whose grant room is not 0 and that is not being removed by a done message in the same cycle.
A grant is committed from the candidate when the slice holds a grant queue credit, and at most one grant is committed a cycle.
The commit advances the entry's granted offset by one and lowers its room by one, and the grant (slot, packet *g*, remaining bytes, generation) is in the grant output register in the next cycle.
An entry whose granted offset reaches its packet count becomes spent and commits nothing more.
Because only the list advances granted offsets and the memory copy is written back whenever an entry leaves, no packet is granted twice.
The received offset only grows, and the room is recomputed from the new received offset on every reinsertion, so no grant lands outside the loss window.

When the list is exact
^^^^^^^^^^^^^^^^^^^^^^

The list holds exactly the ``RANK_DEPTH`` smallest active messages of the slice that are not spent (any of several with equal remaining bytes at the last place), or all of them, after 135 consecutive cycles in which no header was for an unranked slot, no header changed a message's remaining bytes or opened or finished a message, and no entry became spent.
In that span every state read cycle is free, and the sweep visits every active, unranked slot within 130 reads, which covers a full turn of 128 slots and a stale pick.
Each visit of a message that belongs in the list passes through the reserve into the list in the next cycle, because nothing else uses the list's insertion or the state write port.
The last visit takes 5 cycles to reach the list.
An entry that is evicted is never one of the messages that belong in the list, and a spent entry is evicted first or leaves in a free write cycle.
Outside such spans the list is kept close to exact: a header of an unranked message enters when its key is below the tail's, and a message that finishes or becomes spent frees an entry that the reserve fills in the same cycle.

Grant queue order
^^^^^^^^^^^^^^^^^

A grant waits in the spine's grant queue with the key that it was committed with.
A message that becomes the candidate later is granted after at most 8 grants of other messages already in that queue.

NACK coalescer
--------------

The coalescer holds at most one open range (slot, generation, first packet, count, age).
A packet asked for again extends the open range if it is of the same slot and generation, is the packet just after the range, and the range holds fewer than 16 packets.
A range that reaches 16 packets is closed at once.
Otherwise the open range is closed and the packet opens a new range.
An open range that is not extended is closed when ``COALESCE_HOLD`` cycles have passed since it was opened or last extended, so with ``COALESCE_HOLD`` at 0 it is closed in the first cycle after it was opened unless the operation of that cycle extends it or completes its message.
A closed range enters the NACK queue and is counted in ``NACK_RANGES``.
A done message drops an open range of the same slot and generation.

Outputs and credits
-------------------

The NACK and done queues are 16 entries each.
The output unit keeps a credit count for each of the spine's queues (NACK 4, done 4, grant 8), which is set to the queue depth while the slice is in reset, spent with each entry sent, and returned with each pop.
An entry bypasses an empty queue into its output register, so a queue adds no cycle when credits are free.
Grants need no queue in the slice, because a grant is only committed while a grant credit is held.

``intake_ready`` is a register that is high only when both queues have at least 11 free entries (at most 5 used) and the slice is out of reset.
From the cycle whose state loads the register, at most 11 more entries can arrive at the NACK queue.
Each of the four operations in S0 to S3 and each of six headers can close a range, and the range left open after them closes too.
The six headers are the one on the slice's pins in that cycle, the one in the next cycle, in which ``intake_ready`` is high, and one in each of the 4 cycles after it.
The done queue can receive at most 10, one for each of those operations and headers, so neither queue is ever pushed when full.

``budget_return`` is one registered pulse per first arrival with ``p >= g0``, in the cycle after the operation's S3 cycle.
A header that opens a message is for a packet below *g0*, so it never returns budget.
The ``hdr_scheduled`` pin is kept from release 1.1, is not read, and is tied low at the top since release 1.3.

Registers
---------

The slice's ring node answers for the node number on the ``node_id`` pins, and the register block answers an access in the cycle in which the node presents it.
The map is the one of the interface chapter (slice registers).
``MESSAGES_ACTIVE`` counts active slots and ``MESSAGES_RANKED`` valid list entries, spent ones included.
The five event counters saturate at 65,535.
``COALESCE_HOLD`` and each counter sit behind their own clock gate, which a core reset opens.

Resets
------

``core_reset`` is captured by one register in the slice, and that register resets every ``clk`` register of the slice, so the slice leaves reset one cycle after ``core_reset`` falls.
While it is in reset the slice drives ``intake_ready``, ``nack_valid``, ``done_valid``, ``grant_valid`` and ``budget_return`` low, and holds every credit count at its queue's depth.
A core reset empties the list, the reserve, the queues and the coalescer, clears every slot flag, sets ``COALESCE_HOLD`` and every counter to 0, and returns the sweep's pick to slot 0.
Operations in flight are discarded.
The memories keep their contents, which are ignored because every slot is inactive.
The ring node takes ``core_reset`` and ``ring_reset`` from the pins, and answers with an error while the core is in reset.

Scan
----

The slice has 8 scan chains, chains 0 to 6 on ``clk`` and chain 7 on ``ring_clk``.
The RTL ties ``scan_out`` to 0, and the chains are stitched after synthesis.
``scan_en`` blocks the memory enables and is the test enable of every clock gate.

Timing-critical paths
---------------------

Two paths set the slice's cycle.
The same-slot loop runs from the S3 result register through the S2 forwarding mux, the window search and the bitmap update back into the S3 register.
The list insertion runs from the entries through the operation's classification, the removal and insertion positions and the three-way entry select back into the entries.
The list's write-back select ends in the state write register, not at the macro, because the macro's write pins need 50 ps of setup after a long route.
The S1 merge starts from the macro's read data and has about half a cycle left after the macro's clock-to-output time.
