Message slice
=============

A message slice (``message_slice``) tracks 128 inbound message slots.
It takes at most one header a cycle from the spine's header distributor, records each packet in a loss bitmap, keeps each message's state, asks for lost packets again through its NACK coalescer and commits pull grants for the messages with the fewest remaining bytes.
Four instances sit around the spine, and each talks to it only through the registered ports listed in the partition boundary chapter.
What is seen at the block's ports and registers is specified in the interface chapter, and this chapter refines it for one slice.

Units
-----

============================  ========================  ==========================================================
Unit                          Module                    Job
============================  ========================  ==========================================================
intake                        ``slice_intake``          S0 register of the header, packet count, length checks, same-slot compares, read addresses
refill sweep                  ``refill_sweep``          chooses an active unranked slot for each free state read cycle
slot flags                    ``slot_flags``            active, ranked and generation of every slot, in flops
update engine                 ``update_engine``         S1 merge, S2 header processing, S3 result and bitmap writes
window advance                ``window_advance``        first missing packet above the window base and the bits that the base passes
ranked list                   ``rank_list``             sorted entries, reserve, grant commit, state write port
NACK coalescer                ``nack_coalescer``        retransmit ranges of up to 16 packets
output                        ``slice_output``          queues and credit counts toward the spine, ``intake_ready``
output queue                  ``credit_queue``          one first-in first-out queue of the output unit
slice registers               ``slice_registers``       register map of the slice node and its counters
ring node                     ``ring_node``             ring hop and the crossing of register accesses to ``clk``
memory wrapper                ``sram_2p_128x64``        one ``fakeregfile_128x64`` macro (instance ``u_macro``)
============================  ========================  ==========================================================

The three memories are instances ``u_bitmap_low``, ``u_bitmap_high`` and ``u_state`` of ``sram_2p_128x64``.
The wrapper holds both enables low while ``scan_en`` is high, so that scan shift never reads or writes an array.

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

The macros are written with the mask all ones.
A bitmap half is written only when its contents change.

Slot flags
----------

Three arrays of flops hold, for each slot, whether it is active, whether it is ranked (its message has a list entry) and the generation of its latest message (4 bits).
Core reset clears all three.
The arrays are written in groups of eight slots behind clock gates, and a core reset opens every gate.
A flag change made by an operation in S3 is seen by an operation that is in S1 in the following cycle.

Pipeline
--------

Each header becomes one operation that passes stages S0 to S3 in consecutive cycles and never stalls.
Stage S0 is the cycle in which the header sits in the slice's intake register, one cycle after it was on the ``hdr_*`` pins.

=====  =======================================================================================================
Stage  Work
=====  =======================================================================================================
S0     intake register; packet count and length checks; slot compares against the operations in S1, S2 and S3; read addresses to the three memories; the state read is given to the refill sweep when the slot is ranked
S1     memory read data about 0.24 ns after the edge; list lookup by slot; merge with the operation in S3, the operation after S3 and the last state write; decode of the packet's bitmap position
S2     merge with the operation now in S3 (the previous header); generation check and opening; window check, duplicate check, remaining-bytes subtraction and window advance
S3     result register; bitmap writes; granted offset from the list or the state write history; list action and state write; inputs to the coalescer, the done queue and the budget return
S4     list entries, slot flags and coalescer hold the operation's effect; the grant committed in S3 is in the grant output register
S5     NACK and done output registers toward the spine
=====  =======================================================================================================

The header pins to ``nack_valid`` take 6 cycles with ``COALESCE_HOLD`` at 0 and a free NACK credit: a trimmed header on the pins in cycle *n* is in S0 in *n* + 1 and in S3 in *n* + 4, opens a range in the coalescer in *n* + 5, and the range is in the NACK output register in *n* + 6 unless the next operation extends it.
The other outputs follow the same count: ``done_valid`` is high in *n* + 6 if a credit is free, and ``budget_return`` is high in *n* + 5.

Forwarding
^^^^^^^^^^

A header that is in S0 in cycle *t* reads the memories at the edge that ends cycle *t*.
An operation writes the memories from its S3 register, and the write is captured at the edge that ends its S3 cycle, so the read misses the writes of the three operations before it.
Every source that a read cannot see is forwarded, newest first.

=====================================  ========  ====================================================================
Source                                 Where     Covers
=====================================  ========  ====================================================================
S3 result of the previous operation    S2        bitmap, remaining bytes, packet count, received offset, active, generation
S3 result of the operation two ahead   S1        the same fields
bitmap write after S3 (three ahead)    S1        bitmap
state write of the previous cycle      S1        whole state word, whether written by an operation or by the list
list entry of the slot                 S1        remaining bytes, packet count, received offset, granted offset, spent
slot flags                             S1        active and generation, including the effect of the operation three ahead
=====================================  ========  ====================================================================

A forwarded result is used only when it is from a header of the same slot.
The list entry and the state write of the previous cycle can never both name the slot, because a slot leaves the list only by a state write and enters it only through the list's insert port.

The granted offset and the spent bit are not forwarded in S1 and S2, because headers never change them.
In S3 they are taken from the list entry if the slot is ranked at that time, else from the newest of the last three state writes to the slot, else from the value read in S1.
This covers a message that leaves the list while its header is in flight.

Header processing
^^^^^^^^^^^^^^^^^

The checks are made in this order, and the first that fails drops the header.

1. Length 0, or a length that gives more than 8,191 packets: dropped, counted in ``DROPPED_LENGTH``.
2. An inactive slot and a generation that is not newer (``(generation - stored) mod 16`` not 1 to 7), or an active slot and a different generation: dropped, counted in ``DROPPED_STALE``.
3. A packet number at or beyond the packet count (the header's own for an inactive slot, the stored one for an active slot): dropped, counted in ``DROPPED_LENGTH``.

A header that passes for an inactive slot opens the message with the state of the interface chapter and an empty bitmap, and is then processed on that state.
A header for a ranked slot takes its state from the list and needs no state read.

With *b* the received offset, *p* the packet number and *M* the bitmap, the header is processed as follows.

* A data header with ``b <= p < b + 128`` and its bit clear is a first arrival.
  Its bit is set and its payload is subtracted from the remaining bytes, not below 0.
  If it is scheduled, ``budget_return`` pulses once.
* A first arrival with ``p = b`` advances the window base to the first clear position above *b*, searched upward from ``b + 1`` and wrapping once around the 128 positions.
  If every position is set, the base advances by 128.
  The positions from the old base up to the new base are cleared.
  Because no bit at or above the packet count is ever set, the base never passes the packet count.
* When the new base equals the packet count, the message is done.
  The slot becomes inactive, a message done entry (slot, packet count, generation) enters the done queue, and the message's list entry and any open coalescer range of the message are dropped.
* A data header with ``p < b``, or with its bit set, is a duplicate, counted in ``DUPLICATES``.
  A trimmed header for a packet that has arrived is also a duplicate.
* A trimmed header for a packet that has not arrived, and a data header with ``p >= b + 128``, go to the coalescer and are counted in ``TRIMMED``.

Refill sweep
------------

The sweep keeps a pointer to a slot.
In each cycle in which the header in S0 is for a ranked slot, or there is no header, the state read port is free, and the sweep reads the first slot at or after the pointer, wrapping, that is active, not ranked and not spent.
The pointer then moves past that slot.
The sweep's read goes through S1 to S3 beside the header operation and is discarded if any operation ahead of it, or the header beside it, is for the same slot, or if the slot is ranked or inactive when it reaches S3.

A sweep read that survives and is smaller than the reserve, or finds the reserve empty, replaces the reserve.
The reserve is one register with a slot's whole state word.
It is emptied when an operation in S3 names its slot, so it never holds a stale word.

Ranked list
-----------

The list has ``RANK_DEPTH`` entries (16 to 48, 32 by default), each with a valid bit, the slot, the generation and the whole state word.
Valid entries form a prefix, sorted by remaining bytes, smallest first.
An entry that is inserted or reinserted goes after every other entry with the same or a smaller key, so among equal keys the entry whose key was set earlier comes first.

Only messages that are active, not spent and have packets left to grant enter the list.
In each cycle the list takes at most one removal and one insertion at its edge, which gives these actions for the operation in S3.

=========================================  ======================================================================
Operation in S3                            List action
=========================================  ======================================================================
header of a ranked slot, first arrival     the entry is reinserted with its new key and received offset in the same cycle
header of a ranked slot, message done      the entry is removed
header of a ranked slot whose entry        the entry is removed and its word is written back by the header's own state write
is spent
header of an unranked slot that can be     inserted; if the list is full, the first spent entry, else the tail, is evicted and
ranked, with the list not full or a key    written back by the header's state write
below the tail's key
other header of an unranked slot           the header writes its own state word if it changed the state
=========================================  ======================================================================

When the operation does not use the insertion, the reserve is inserted if the list has a free entry, or if its key is below the tail's and the state write port is free for the evicted entry.
When neither uses the removal and the state write port is free, the first spent entry leaves the list and is written back.

The list is checked by assertions in every simulation: valid entries are sorted and form a prefix, and an entry inserted or reinserted in one cycle is in the list with its new key in the next.

Grant issue
-----------

The grant cap of an entry is ``min(packet count, b + 128)``.
The candidate is the first entry whose granted offset *g* is below its cap and that is not being removed by a done message in the same cycle.
A grant is committed from the candidate when the slice holds a grant queue credit, and at most one grant is committed a cycle.
The commit advances the entry's granted offset by one, and the grant (slot, packet *g*, remaining bytes, generation) is in the grant output register in the next cycle.
An entry whose granted offset reaches its packet count becomes spent and commits nothing more.
Because only the list advances granted offsets and the memory copy is written back whenever an entry leaves, no packet is granted twice.
The received offset only grows, so a cap computed one cycle late never lets a grant land outside the loss window.

When the list is exact
^^^^^^^^^^^^^^^^^^^^^^

The list holds exactly the ``RANK_DEPTH`` smallest active, grantable messages of the slice, or all of them, once no operation has changed any message's remaining bytes, opened or finished a message, or made an entry spent, for a span that contains 130 free state read cycles and ends 4 cycles later.
In that span the sweep visits every active, unranked, grantable slot at least once, and each visit puts the slot into the reserve if it is smaller than the reserve, from which it enters the list in the next cycle in which the insertion is free.
Ranked headers that do not change a key leave the insertion free, so with no key changes the reserve enters at once.
A message that leaves the list (done or spent) frees an entry that the reserve can fill in the same cycle.

Grant queue order
^^^^^^^^^^^^^^^^^

A grant waits in the spine's grant queue with the key that it was committed with.
A message that becomes the candidate later is granted after at most 8 grants of other messages already in that queue.

NACK coalescer
--------------

The coalescer holds at most one open range (slot, generation, first packet, count, hold count).
A packet asked for again extends the open range if it is of the same slot and generation, is the packet just after the range, and the range holds fewer than 16 packets.
A range that reaches 16 packets is closed at once.
Otherwise the open range is closed and the packet opens a new range.
An open range that is not extended is closed when ``COALESCE_HOLD`` cycles have passed since it was opened or last extended, so with ``COALESCE_HOLD`` at 0 it is closed in the first cycle after it was opened unless the operation of that cycle extends it.
A closed range enters the NACK queue and is counted in ``NACK_RANGES``.
A done message drops an open range of the same slot and generation.

Outputs and credits
-------------------

The NACK and done queues are 16 entries each.
The output unit keeps a credit count for each of the spine's queues (NACK 4, done 4, grant 8), which is set to the queue depth while the slice is in reset, spent with each entry sent, and returned with each pop.
An entry bypasses an empty queue into its output register, so a queue adds no cycle when credits are free.

``intake_ready`` is a register that is high only when both queues have at least 10 free entries and the slice is out of reset.
From the cycle in which the register is loaded, at most 10 more entries can arrive at a queue: one from the open range, four from the operations in S0 to S3, and five from headers that the distributor may still deliver.

``budget_return`` is one registered pulse per first arrival of a scheduled packet in an active slot, one cycle after the operation's S3 cycle.

Registers
---------

The slice's ring node answers for node numbers 1 to 4 (the ``node_id`` pins), and the register block answers accesses in the cycle in which the node presents them.
The map is the one of the interface chapter (slice registers).
``MESSAGES_ACTIVE`` and ``MESSAGES_RANKED`` count active slots and valid list entries.
The five event counters saturate at 65,535.

Resets
------

``core_reset`` is captured by one register in the slice, and that register resets every ``clk`` register of the slice, so the slice leaves reset one cycle after ``core_reset`` falls.
While it is in reset the slice drives ``intake_ready``, ``nack_valid``, ``done_valid``, ``grant_valid`` and ``budget_return`` low, and holds every credit count at its queue's depth.
A core reset empties the list, the reserve, the queues and the coalescer, clears every slot flag, sets ``COALESCE_HOLD`` and every counter to 0, and returns the sweep pointer to slot 0.
Operations in flight are discarded.
The memories keep their contents, which are ignored because every slot is inactive.
``ring_reset`` resets the ring node alone, and the ring node answers with an error while ``core_reset`` is high.

Scan
----

The slice has 8 scan chains, chains 0 to 6 on ``clk`` and chain 7 on ``ring_clk``.
The RTL ties ``scan_out`` to 0, and the chains are stitched after synthesis.
``scan_en`` blocks the memory enables and is the test enable of every clock gate.
