Clownfish-GS
============

Clownfish-GS is the receive-side NACK coalescer and pull-grant scheduler of one 400G port of a transport NIC.
Packet headers arrive from the receive parser, at most one per cycle.
For every inbound message the block records which packets have arrived, asks the sender to resend packets whose payload the network trimmed, and allows senders to send more, the message with the fewest remaining bytes first.
Everything that it asks of a sender leaves as a 64-bit credit to the transmit scheduler.
The NIC carries two instances, one for each port.

.. toctree::
   :maxdepth: 2

   interface
   partition
   slice
   spine
   floorplan
   constraints
   implementation
   models
   verification
   design_review
   integration
   release

Structure
---------

The block is built in ASAP7 as one top level, ``clownfish_gs``, which holds the spine logic and four copies of one hardened partition, ``message_slice``.
Slice *s* owns the 128 receive slots whose slot id has *s* in bits [1:0], and the slot within the slice is given by the upper seven bits.
A host that allocates the lowest free slot ids therefore spreads its messages over all four slices.

=====================  =============================  ===============================================
Item                   Name                           Value
=====================  =============================  ===============================================
top level              ``clownfish_gs``               spine logic and four slices
partition              ``message_slice``              one master, four instances
slice instances        ``u_slice0`` to ``u_slice3``   0 south-east, 1 north-east (R0), 2 south-west, 3 north-west (MY)
core clock             ``clk``                        1.12 ns (892.86 MHz) in ``func``, 5.0 ns in ``shift``
ring clock             ``ring_clk``                   4.0 ns (250 MHz) in ``func``, 5.0 ns in ``shift``, asynchronous to ``clk``
modes                  ``func``, ``shift``            ``shift`` holds ``scan_en`` and ``test_mode`` at 1
corners                SS, TT, FF                     0.63 V and 100 C at SS; setup at SS, hold at SS and FF
=====================  =============================  ===============================================

The core clock is 1.5 times the worst-case frame rate of 400GbE (595.24 Mframes/s for 64-byte frames with preamble and gap), so the block can take a header every cycle with a third of the cycles to spare for the parser's bursts.

Each slice contains three ``fakeregfile_128x64`` macros, two for the loss bitmap and one for the message state, so the block contains twelve.
The macro has a single typical timing view.
Every figure that rests on it (macro timing, power and the IR drop that follows) is an estimate, and the constraints derate the macro by 10%.

Units
-----

=====================  ==============  =======================================================================
Unit                   Level           Function
=====================  ==============  =======================================================================
header distributor     spine           port register, one register stage near each slice, routing by slot bits [1:0]
intake                 slice           header register, slot decode, same-slot hazard detection
loss bitmap            slice           two 128x64 macros, a 128-packet window for each slot
message state          slice           one 128x64 macro, a 64-bit state word for each slot
slot flags             slice           active, ranked and generation bits of each slot, in flops
update engine          slice           the per-slot read, merge, update and write-back loop
NACK coalescer         slice           retransmit ranges of up to 16 packets
ranked list            slice           ``RANK_DEPTH`` messages with the fewest remaining bytes
grant issue            slice           one grant commit a cycle into the spine's grant queue
credit pick            spine           one credit a cycle, requests first, then done, then the smallest grant
grant budget           spine           outstanding pull grants against ``GRANT_LIMIT``
credit output          spine           credit format, skid buffer and port register
ring nodes             both            register ring hops and the handshake into ``clk``
reset and test         spine           reset synchronizers and distribution, scan ports
=====================  ==============  =======================================================================

The slice chapter and the spine chapter give each unit stage by stage.

Latency
-------

A retransmit request takes this path, with ``COALESCE_HOLD`` at 0 and no contention.

=====  =============================================
Cycle  Place
=====  =============================================
0      header accepted into the port register
1      distributor register near the slice
2      slice intake register (S0)
3-7    slice stages S1 to S5
8      spine pick register
9      credit port register, ``crd_valid`` high
=====  =============================================

The bound is 12 cycles, which leaves 3 cycles for a range that waits one cycle for an extension and for the credit port's skid buffer.
The testbench measures the largest figure on the RTL and on the netlists.

Sizes
-----

The first estimate was about 24,000 cells a slice and 14,000 at the top, with the ranked list at ``RANK_DEPTH`` 32 taking about 9,000 of a slice's cells.
``RANK_DEPTH`` may lie between 16 and 48, and it is set from the first synthesis to come nearest 24,000 cells a slice.
A slice came out much larger than that estimate, because every list entry holds a whole state word and is compared in parallel for the one-cycle reinsertion, which costs about 1,000 cells an entry.
A flat Yosys run with the flow's ABC script at the SS corner, with the macros as black boxes, gave these counts.

==========  =======  =======
Depth       Cells    Flops
==========  =======  =======
16          37,404   4,729
32          53,693   6,105
48          69,094
==========  =======  =======

``RANK_DEPTH`` is therefore 16, the depth nearest to 24,000 cells.
The counts of the flow's own synthesis, and the outline that follows from them, are in the floorplan chapter.

At about 0.11 um2 a cell, 24,000 cells take about 2,700 um2, and three macros of 8.36 x 33.6 um take 843 um2.
At 56% utilization a slice therefore needs about 6,300 um2, which a 60 x 108 um outline holds with the macros stacked in one column.
Two slices and a 10 um channel give 226 um of height, and two slices and a 30 um spine give 150 um of width.

Budgets
-------

==========================  ==========================================================================
Budget                      Value
==========================  ==========================================================================
setup uncertainty           34 ps, with 5% on-chip variation on cells and nets, 10% on the macros
hold uncertainty            8 ps, at SS and at FF
port delays                 headers 560 ps, credits 504 ps, ring 1.6 ns, scan 2.0 ns in shift
clock                       595 ps insertion, 100 ps flat skew, 20 ps spread between slice taps at each corner
hold buffers                under 8% of cell area at each level
SLVT                        at most 35% of cells at each level
static IR drop              3% of the supply in all, 1% in a slice and 2% at the top, with 1.5 mW for each macro
clock-domain crossings      ``set_max_delay`` of 1.12 ns, no hold check
==========================  ==========================================================================

The IR drop limit is shared because a slice's drop adds to the drop of the top's grid that feeds it.
