Spine
=====

The spine is the logic of ``clownfish_gs`` outside the four slices.
It registers every header at the south edge and sends it to the slice that owns its slot.
It collects the retransmit requests, message done credits and pull grants of the slices in queues, picks one credit each cycle, keeps the outstanding grant count, and sends the credit from a port register at the north edge.
It also holds the first node of the register ring and the reset synchronizers of both clock domains.

This chapter states the spine's behaviour cycle by cycle.
Cycle numbers count rising edges of ``clk`` (or of ``ring_clk`` where stated), and "edge *n*" is the edge at which a register takes the value named.

Units
-----

=====================  =======================  ===========================================================================
Unit                   Module                   Function
=====================  =======================  ===========================================================================
header distributor     ``header_distributor``   header port register, one register per slice, ``hdr_ready``
grant queues           ``pick_queue``           NACK, done and grant queue of each slice (12 instances)
credit pick            ``credit_pick``          one credit a cycle, queue pops and their registered copies to the slices
grant budget           ``grant_budget``         outstanding pull grant count and the budget flag
credit output          ``credit_output``        credit buffer of three entries and the credit port register
ring controller        ``ring_node``            spine ring node (node 0), also used in every slice
                       ``spine_registers``      register block of node 0
                       ``ring_buffer``          two-entry ring stage at the ``ring_out`` pins
reset and test         ``reset_control``        reset synchronizers, retiming stages and distribution registers
                       ``reset_sync``           asynchronous-assert, synchronous-release synchronizer with test bypass
                       ``sync_bit``             two-flop synchronizer for single bits between the clocks
=====================  =======================  ===========================================================================

Header distribution
-------------------

The header port register loads when ``hdr_valid`` and ``hdr_ready`` are both high.
It holds only the header fields that the block reads, bits [73:4] and [1:0].
Bits [127:74] and bit [3] of ``hdr_data`` are reserved and connect to nothing, and so does the scheduled flag (bit 2), which no slice reads since release 1.2.

In the cycle after acceptance, the header moves into the register of the slice selected by slot id bits [1:0] (header bits [5:4]).
That register is placed beside the slice's header pins and drives them, with ``hdr_valid`` of the slice high for exactly one cycle.
The slice receives the slot within the slice (slot id bits [8:2]), the trimmed flag (kind 1), and the packet, payload, length, unscheduled and generation fields.
The slice's ``hdr_scheduled`` pin is kept so that its pins stay those of release 1.1, and it is tied low at the top.
A header of kind 2 or 3 is not sent to any slice and is counted in ``HEADERS_DROPPED``.
Every accepted header, dropped or not, is counted in ``HEADERS_IN``.

``hdr_ready`` is a register.
In each cycle it is the AND of the four slices' ``intake_ready`` outputs in the cycle before, and it is low while the core reset is applied.
A slice promises with ``intake_ready`` that it can take a header in each of the 4 cycles after one in which it is high.
When a slice lowers ``intake_ready`` after edge *k*, ``hdr_ready`` falls after edge *k* + 1, the last header can be accepted at edge *k* + 1, and it reaches the slice's intake register at edge *k* + 3, inside the promise.
The spine adds no condition of its own, so ``hdr_ready`` falls only when a slice's queues are full.

Queues and credits
------------------

Each slice has three queues in the spine, placed beside that slice's output pins.

===========  =======  ======  ==========================================  ============================
Queue        Entries  Bits    Contents                                    Passes an entry through
===========  =======  ======  ==========================================  ============================
NACK         4        29      slot, first packet, count, generation       yes
done         4        24      slot, packet count, generation              yes
grant        8        48      remaining bytes (key), slot, packet,        no
                              generation
===========  =======  ======  ==========================================  ============================

A slice writes an entry with its ``nack_valid``, ``done_valid`` or ``grant_valid`` output, which is high for one cycle per entry.
The queues have no full flag.
The slice keeps one credit count per queue, starting at the depth when its core reset ends, and never sends more entries than it has credits.

When the spine picks a queue's head, it pops the queue and sets the matching ``nack_pop``, ``done_pop`` or ``grant_pop`` of that slice for one cycle, from a register loaded at the edge at which the credit is written into the credit buffer.
Each pop returns one credit.

The NACK and done queues pass an entry straight to the pick when they are empty, so a request that the slice offers in cycle *t* can be written into the credit buffer at the edge that ends cycle *t*, and it is then never stored.
The grant queue stores every entry, so a grant that the slice offers in cycle *t* can be picked no earlier than cycle *t* + 1.
Entries of one queue leave in the order in which the slice wrote them.

A pull grant waiting in a queue keeps the key with which it was committed, so a message that becomes smaller later is granted after at most the 8 grants that its slice queued before it.

Credit pick
-----------

In each cycle in which the credit buffer has room, the pick takes one credit in this order.

1. If any NACK queue has a head, the retransmit request of the first slice with a head after the slice last served for a retransmit request.
2. Otherwise, if any done queue has a head, the message done credit chosen the same way with its own rotation.
3. Otherwise, if the budget flag is set and any grant queue has a head, the pull grant with the smallest key among the heads, and on equal keys the one of the lower slice index.

After reset both rotations treat slice 3 as last served, so slice 0 comes first.
A retransmit request can wait behind other retransmit requests only, so with no other credit waiting it is written into the credit buffer at the edge that ends the cycle in which the slice offers it.
Retransmit requests and done credits are never held back by the budget.
A steady stream of retransmit requests or done credits holds back every pull grant.

The grant order between the heads is computed a cycle ahead.
For every pair of slices the pick registers which of the two heads comes first, from the three pairs of possible next heads: both heads kept, the first head popped and the second kept, and the reverse.
The pop of the cycle then only selects the registered results, so the 24-bit compares do not lie on the path from the pick to its pops.
The result is exactly the order stated above.

The pick builds the credit in its final format.

=========  ===============  ===============================================================
Bits       Field            Source
=========  ===============  ===============================================================
[1:0]      type             0 grant queue, 1 NACK queue, 2 done queue
[3:2]      slot id [1:0]    index of the slice that the queue belongs to
[10:4]     slot id [8:2]    slot field of the queue entry
[23:11]    packet           packet field of the entry
[28:24]    count            NACK entry's count, 1 for a grant, 0 for a done credit
[32:29]    generation       generation field of the entry
[63:33]    reserved         0, tied in the credit port
=========  ===============  ===============================================================

Grant budget
------------

The spine keeps the outstanding count, 13 bits wide, and a budget flag register.
The count changes at each edge as follows, with *c* the count before the edge.

* If a ring write to ``GRANT_OUTSTANDING`` takes effect in the cycle, the count becomes the written value [12:0], whatever else happened.
* Otherwise the count becomes ``max(0, c + g - r)``, where *g* is 1 if the pick took a pull grant in the cycle and *r* is the number of slices whose ``budget_return`` was high in the cycle before.

A pull grant therefore counts from its pick cycle, one cycle before it is offered at the port, and a grant that waits in the credit buffer or the port register is outstanding.
A return therefore reaches the count at the second edge after the slice raises ``budget_return``, because the spine registers the returns and their sum first.

The budget flag in a cycle is set exactly when the count in that cycle is below ``GRANT_LIMIT`` in that cycle.
It is computed in the cycle before from both possible outcomes of the pick, so the pick only selects one.
After a ring write to ``GRANT_LIMIT`` the new limit applies from the next cycle.
Since a grant is picked only while the count is below the limit, the count never exceeds ``GRANT_LIMIT`` unless a ring write sets it above or lowers the limit.
After reset the count is 0, the limit is 122 and the flag is set.

Credit output
-------------

The credit output holds a credit buffer of three entries (the pick register and a two-entry skid) and the credit port register, which drives ``crd_valid`` and ``crd_data``.
The pick writes each credit into the buffer at the edge that ends its pick cycle.
The port register loads at every edge at which it is empty or ``crd_ready`` is high, and it takes the oldest credit that it has not yet held, or becomes empty if there is none.
``crd_ready`` drives only this load, so a credit at the port leaves at the edge at which ``crd_ready`` is high and the next credit is offered in the cycle after that edge.

Every other part of the block sees ``crd_ready`` through a register.
The buffer learns that the port took a credit one cycle late, from that register, and frees the entry then.
The pick stops while three credits wait in the buffer, so at most four credits have been picked and not sent.
With ``crd_ready`` high the block sends one credit every cycle.
When ``crd_ready`` rises after a stall, credits leave at every following edge at which it is high, with no gap.
``CREDITS_OUT`` counts each credit that leaves, at the edge after its departure edge.

Latency through the spine
-------------------------

=================  ======================================================================================
Edge               Event
=================  ======================================================================================
0                  header accepted into the header port register
1                  header in the distributor register of its slice
2 to 7             slice intake (S0) to slice output registers (S5), as the slice chapter states
8                  retransmit request picked and written into the credit buffer, pop register set
9                  credit in the port register, ``crd_valid`` high
10                 credit leaves if ``crd_ready`` is high
=================  ======================================================================================

A retransmit request thus leaves 10 cycles after the acceptance of its last header when nothing else waits, against the bound of 12.
A message done credit takes the same path one cycle sooner, in 9 cycles, since it does not wait for an extension.
A pull grant committed by a slice at edge *g* enters its queue at edge *g* + 1, is picked at edge *g* + 2 at the earliest, and is in the port register at edge *g* + 3.

Register ring
-------------

The ring runs from the ``ring_in`` pins into the spine node (node 0), then through the nodes of slices 0 to 3 (nodes 1 to 4), then through the ring port stage to the ``ring_out`` pins.
The spine node's buffer is the register at the ``ring_in`` pins, and the ring port stage is the register at the ``ring_out`` pins.

Node behaviour
^^^^^^^^^^^^^^

A node is a two-entry buffer.
``in_ready``, ``out_valid`` and ``out_data`` come straight from registers.
The node takes a word at each edge at which ``in_valid`` and ``in_ready`` are high and offers it from the cycle after.
``out_ready`` drives the load of the node's output register in its own cycle, in the same way as ``crd_ready`` at the credit port.
With ``out_ready`` high a node passes one word per ``ring_clk`` cycle.

A word is a request to the node when its response bit [44] is 0 and its node field [42:40] equals the node's ``node_id``.
Every other word is passed on unchanged, including requests to nodes 5 to 7 and every response.
Words leave a node in the order in which they entered.

A request to the node waits in the output register, which offers nothing meanwhile, and the node takes no new word until the request has been answered.
The answer replaces the request in the output register and keeps bits [47:46] and [43:32] of the request.
Bit [44] is set, bit [45] is the error flag, and bits [31:0] are the register's value after a write, its value at a read, or 0 in an error response.

Handshake crossing
^^^^^^^^^^^^^^^^^^

A node carries out its own request in the ``clk`` domain through a four-phase handshake.

1. With the request in the output register and ``ack`` seen low, the ring side raises ``req`` at the next ``ring_clk`` edge.
   The request word stays unchanged in the output register until the answer replaces it.
2. ``req`` reaches ``clk`` through a ``sync_bit``.
   In the first ``clk`` cycle in which the synchronized ``req`` is high and the core side is armed, the node raises ``reg_valid`` for exactly that cycle.
   The register block answers in the same cycle, and the node stores the read data and the error flag and raises ``ack`` at the end of the cycle.
   Writes take effect at that edge.
3. ``ack`` reaches ``ring_clk`` through a ``sync_bit``.
   At the next ``ring_clk`` edge the ring side puts the answer into the output register and lowers ``req``.
4. When the synchronized ``req`` is low, the core side lowers ``ack`` and is armed again.
   The ring side raises ``req`` for a later request only after it has seen ``ack`` low.

``reg_write``, ``reg_address`` and ``reg_write_data`` are taken straight from the held request word, and the stored answer is read by the ring side only while the synchronized ``ack`` is high.
Every crossing between the clocks is therefore either a ``sync_bit`` (``req``, ``ack`` and ``core_reset`` of each node) or a held word that is used only under a synchronized ``req`` or ``ack``.
A node's own request takes about 4 ``ring_clk`` cycles from the edge at which it is taken to the edge at which its answer is offered.

Core in reset
^^^^^^^^^^^^^

Each node synchronizes its ``core_reset`` input into ``ring_clk`` with a ``sync_bit``.
While the synchronized reset is high, a request that reaches the output register is answered with the error bit set in the next ``ring_clk`` cycle and has no effect.
A request whose ``req`` is already high when the core reset is seen is answered the same way and ``req`` is lowered, unless its ``ack`` is seen in the same cycle, in which case the normal answer is given.

While the core reset is applied, the core side holds ``ack`` low and is armed only if the synchronized ``req`` is low.
A ``req`` left high from before the reset is therefore never served after it, and the core side waits until it has seen ``req`` low.

Spine registers
^^^^^^^^^^^^^^^

The spine node's register block holds the registers of node 0 that the interface chapter lists.
A read returns the current value.
A write returns the value that the register holds after it, that is bits [12:0] of the write data for ``GRANT_LIMIT`` and ``GRANT_OUTSTANDING``, with the other bits 0.
A write to a read-only register and an access to an address above 0x05 return an error and change nothing.
``HEADERS_IN`` counts at the edge after each acceptance and ``CREDITS_OUT`` at the edge after each departure, both modulo 2^32, and ``HEADERS_DROPPED`` stops at 0xFFFF.

Resets
------

Each domain has one ``reset_sync``, whose two flops are cleared at once by the low reset pin and release through two ``clk`` (or ``ring_clk``) edges.
Its output drives two plain flops, because its assertion has no clock and must be retimed before any synchronous reset sees it.
Every synchronous reset of the domain comes from the second plain flop.
In ``test_mode`` the synchronizer is bypassed and the reset pin drives the first plain flop.

Core reset chain
^^^^^^^^^^^^^^^^

The second plain flop loads one distribution register for the spine's own logic and one for each slice (``core_reset`` of the slice), so the spine's logic and the four ``core_reset`` outputs are released at the same edge.
Each slice adds a register stage of its own for its core logic, as the slice chapter states, and all four add the same one.
The spine's queues are empty during that extra cycle, so the slices' queue credits and the queues agree.
Edges count from the first ``clk`` edge after ``rst_n`` changes.

====  ====================================================  ==========================================================
Edge  After ``rst_n`` falls                                 After ``rst_n`` rises
====  ====================================================  ==========================================================
0     synchronizer cleared at once                          (no edge yet)
1     first plain flop high (may be metastable)             first synchronizer flop high (may be metastable)
2     second plain flop high                                synchronizer released
3     distribution registers high                           first plain flop low
4     spine registers take their reset values;              second plain flop low
      ``hdr_ready``, ``crd_valid`` low after this edge
5     slice registers take their reset values               distribution registers low; last spine reset edge
6                                                           first functional spine edge; last slice reset edge
7                                                           first functional slice edge; ``intake_ready`` may rise
8                                                           ``hdr_ready`` high after this edge
9                                                           first header can be accepted
====  ====================================================  ==========================================================

A header accepted up to and including edge 4 after ``rst_n`` falls is discarded by the reset, as are all queued credits.
A credit that leaves up to that edge has left.
A metastable first flop can add one edge to either column.

Ring reset chain
^^^^^^^^^^^^^^^^

The spine node and the ring port stage take the second plain flop directly, and each slice's ``ring_reset`` comes from a distribution register loaded from it.
Edges count ``ring_clk`` from the first edge after ``ring_rst_n`` changes.

====  ==========================================================  ===================================================
Edge  After ``ring_rst_n`` falls                                  After ``ring_rst_n`` rises
====  ==========================================================  ===================================================
1     first plain flop high                                       first synchronizer flop high
2     second plain flop high                                      synchronizer released
3     spine node and port stage in reset; ``ring_in_ready``,      first plain flop low
      ``ring_out_valid`` low after this edge; slice distribution
      registers high
4     slice nodes in reset                                        second plain flop low; last spine reset edge
5                                                                 spine node functional, ``ring_in_ready`` high
6                                                                 slice nodes functional
====  ==========================================================  ===================================================

A ring reset empties every ring buffer and lowers ``req``.
The request word itself is not reset and stays in place until a new word is taken, so a core side that is serving it still reads a whole word, and the access is either done or not done.
A node raises ``req`` again only after it has seen ``ack`` low, so an ``ack`` left from before the reset is never taken for a new answer.

Minimum reset lengths
^^^^^^^^^^^^^^^^^^^^^

The interface chapter gives 32 ``clk`` cycles for ``rst_n`` and 8 ``ring_clk`` cycles for ``ring_rst_n``.

For ``rst_n``, every spine register resets in one edge, and the spine logic sees its reset at about as many edges as ``rst_n`` is low.
The longest need is in the ring nodes, whose ring sides must see ``core_reset`` through a ``sync_bit`` to answer errors and to abandon a raised ``req``.
That needs ``core_reset`` high for more than one ``ring_clk`` period plus the synchronizer, about 12 ns or 11 ``clk`` cycles.
The abandoned ``req`` then stays low for at least one ``ring_clk`` period before a new request can raise it, which covers the two ``clk`` edges that the core side needs to see it.
32 ``clk`` cycles (35.8 ns) cover both with room.

For ``ring_rst_n``, every ring register resets in one edge, and the handshake needs no length, because the ring side waits for ``ack`` to fall before a new request and the request word is never cleared.
With 8 ``ring_clk`` cycles every ring register, including those of the slices' nodes one stage later, sees at least 8 reset edges.

During a core reset alone the ring keeps running and every request to any node is answered with an error.
During a ring reset alone headers and credits flow as usual.

Clock gating
------------

Register banks with a common load enable are clocked through ``clock_gate``, whose test enable is ``scan_en``.

=====================================  ==============================================
Bank                                   Enable
=====================================  ==============================================
header port register                   header accepted
distributor register of each slice     header routed to that slice
each queue entry                       entry written
each credit buffer entry               credit picked into it
credit port register data              port register loads
ring node output and skid registers    word or answer loaded
ring node answer registers             ``reg_valid``
``GRANT_LIMIT`` and event counters     write or count event, and reset
=====================================  ==============================================

Scan ports
----------

``scan_in[8s+7:8s]`` and ``scan_out[8s+7:8s]`` connect to slice *s*.
``scan_in[35:32]`` and ``scan_out[35:32]`` belong to the spine's own chains, 32 to 34 on ``clk`` and 35 on ``ring_clk``.
The RTL ties ``scan_out[35:32]`` to 0 and leaves ``scan_in[35:32]`` unread, because the chains are stitched into the netlist after synthesis.
