Verification
============

The block is verified at its ports by one self-checking testbench, ``clownfish_gs_tb``, written from the interface chapter, the partition boundary chapter and the slice chapter.
It instantiates ``clownfish_gs`` once as ``dut`` with its default parameters, drives nothing but the top-level ports and reads no signal inside the block.
Every expected value comes from a transaction-level reference model of the specification, never from the RTL.
The same bench runs on the RTL and on the netlists, so it judges no output before a reset has acted and its own state is set at time 0.

Testbench
---------

The bench consists of two files.

=====================================  ====================================================================================
File                                   Contents
=====================================  ====================================================================================
``tb/clownfish_gs_model_pkg.sv``       the reference model and the credit checker (class ``clownfish_gs_model``)
``tb/clownfish_gs_tb.sv``              clocks, resets, senders, header and credit port drivers, the ring host and the runs
=====================================  ====================================================================================

``clk`` runs at the period given by ``+period_ns`` and ``ring_clk`` at 4.0 ns with a phase that depends on the seed.
All measurements are counted in ``clk`` cycles from transfers at the ports.

Senders
^^^^^^^

Each receive slot has a sender that behaves like the transport.
A host opens a message in the lowest free slot id that the run allows (in some runs a random free slot, so that every group of slot flags is used), advances the slot's generation by 1 to 7 and sends the unscheduled packets at once.
It reuses a slot only after every copy of the slot's earlier packets has been delivered, so that no late copy can look newer after the generation wraps.
A pull grant makes the sender send that packet after a round trip of a random number of cycles, with the scheduled flag set.
A retransmit request makes it resend every packet of the range, each with the scheduled flag it had when first sent.
A message done frees the slot.
On the way to the block a packet may be trimmed or duplicated at a rate that the run sets, and a trimmed resend is trimmed again at the same rate.
A run may hold granted packets back (the senders stop) and release them later, and it may send headers of its own in a fixed order, back to back.
After a core reset the senders start again from generation 0 and deliver a few late copies of packets from before the reset, whose generation is 8 or more, so that they must be dropped as stale.

Reference model
^^^^^^^^^^^^^^^

The model processes every accepted header in order of acceptance with the rules of the interface chapter (header processing) and the check order of the slice chapter.
For each slot it keeps the active flag, the generation, the packet count, the remaining bytes, the received offset, the granted offset and a bitmap of every packet number of the message.
For the spine it keeps ``GRANT_LIMIT``, the outstanding grant count and the counters of both register maps.
For each slice it keeps the packets asked for again and the completed messages, in order, as the credits that the block still owes.

Credit checks
^^^^^^^^^^^^^

Every credit transfer is checked against the model when it happens.

==========================  ====================================================================================================
Credit                      Check
==========================  ====================================================================================================
any                         reserved bits 0, type not 3; valid and data held until the transfer
pull grant                  count 1; the message is active with the credit's generation; the packet is the model's granted
                            offset, so no packet is granted twice or skipped; the packet is below ``min(packet count, b + 128)``;
                            the model's outstanding count before it is below ``GRANT_LIMIT``
retransmit request          count 1 to 16; the range is the next packets asked for by that slice, of one slot and generation,
                            consecutive; a range left open when its message completed may be missing, nothing else
message done                count 0; the next message completed in that slice, with its slot, generation and packet count
==========================  ====================================================================================================

The model's outstanding count rises with each pull grant and falls, not below 0, with each first arrival of a packet at or above its message's first granted offset.
A data packet whose grant has not left the credit port is dropped and counted as stale, and a packet for an inactive slot opens it only below the first granted offset.
A grant can be picked up to four credits before it leaves the port, and whether a packet that meets such a grant is taken depends on the cycle of the pick (interface chapter, grant budget), so the runs never send a packet fewer than four grants ahead of the port unless ``GRANT_LIMIT`` has been 0 for 8 cycles, and the model fails any that arrives.
Because the block counts a pick before the grant leaves and an arrival 8 cycles after its acceptance, the block's count is never below the model's, so a grant sent while the model's count is at the limit shows a block count that is too low.
A ring write of ``GRANT_OUTSTANDING`` takes effect at some edge of the access, so the model takes the returns that it sees during the access from the written value and stays at or below the block's count.
A new ``GRANT_LIMIT`` is given to the model before its ring write, and for 400 cycles the larger of the old and new limit applies.

Further checks run in every cycle.

* Credit order: no message done or pull grant leaves while a slice has had a packet asked for again for 24 cycles, with ``COALESCE_HOLD`` at 0 and ``crd_ready`` high, and sent no request in that time; no pull grant leaves while a message done has waited 24 cycles in the same way.
* Grant order: once a slice has had no header and no message that took its last grant for 135 + 24 cycles, its list is exact, and at most 20 of its grants in a row may go to a message while another of its messages with fewer remaining bytes can be granted (8 queued grants, the commits in flight and the credit registers).
* Progress: a pull grant must leave within 800 cycles whenever ``crd_ready`` is high, the model's count is below ``GRANT_LIMIT`` and the model has a grantable message, so a block count that is too high stops the run; an offered header must be taken within 3,000 cycles.
* Grant count in traffic: a read of ``GRANT_OUTSTANDING`` over the ring must lie between the lowest and the highest bound that the count had while the access was in the ring. In each cycle the low bound is the model's count and the high bound adds the 4 credits that can be picked and not yet sent and the returns accepted in the last 8 cycles, which the block has not yet counted. Reads are not judged from a write of ``GRANT_OUTSTANDING`` until the next drain.
* Retransmit latency: for each range that holds no packet asked for within 64 cycles of a ``COALESCE_HOLD`` change, with ``crd_ready`` high since its last packet's header and no request of another slice sent in between, the cycles from that header's acceptance to the request's transfer must be 12 or fewer.
* Resets: a reset takes effect at the fourth edge of its clock after its assertion, so ``hdr_ready`` and ``crd_valid`` must be low from the fifth ``clk`` edge of a core reset and ``ring_in_ready`` and ``ring_out_valid`` from the fifth ``ring_clk`` edge of a ring reset; the model and the senders are reset, and ring words in flight are taken as lost, at the fourth; ``hdr_ready`` must be high within 8 cycles and ``ring_in_ready`` within 6 cycles of a release, and the transfer offered in that first cycle must be taken.
* Ring: every word leaves ``ring_out`` in the order it entered, a request to nodes 0 to 4 as a response with its node, address, write and reserved bits, any other word unchanged; no word leaves that was not sent in, and a word sent in before a ring reset may be lost.

At the end of every run the senders finish every message with no trims or duplicates.
Every message must complete, every packet asked for must have been requested, every completed message must have had its message done, ``GRANT_OUTSTANDING`` read over the ring must equal the model's count after every drain (after a write in traffic, the written value less the count that the write replaced, within that count's bounds over the access), and every register of every node is read over the ring and compared with the model.

Runs
----

Each run is one entry of the bench's plusargs in ``design.json``, with a seed.

================  =========================================================================================================
Run               What it covers
================  =========================================================================================================
``workload``      sustained traffic over all slices, one unscheduled packet a message, 1.2% trims, 0.2% duplicates;
                  header rate and credit rate over 2,500 cycles after 700 cycles of fill; retransmit latency; the power activity
``one_slice``     every message in slice 0, 2 to 6 packets each, one header a cycle of which about one in four opens a message;
                  header and credit rates over 1,500 cycles must both be 1.0
``list``          40 active messages in random slots of slice 1 with ``GRANT_LIMIT`` 0, ``MESSAGES_RANKED`` 16 once
                  settled, then every grant in list order and ``MESSAGES_RANKED`` 0 once all are granted; 32 messages of
                  slice 2 fully granted ahead of 8 larger ones, which must then be granted; 16 messages of 140 packets in
                  slice 0 with the senders stopped, each granted up to its window cap of 129 and kept in the list, so that
                  the candidate moves through every list position; refill by the sweep at every slot position, behind busy
                  cycles and with the sweep held off every other cycle, where the entry that is freed is a message held at
                  its window cap whose packet 1 moves the cap and whose last grant then spends it; in every slice a refill
                  by the sweep's wrap from position 127 to a waiting message at 8, past a fully granted one at 9, with no
                  candidate below them; no header of the run may be dropped by the grant rule
``update``        four ranked messages of 100 packets in slice 3; the tail message receives two packets and must take the
                  grants within 20, then the other three receive packets and it must fall back to the tail
``window``        a scheduled packet trimmed four times at the window base of a 400-packet message; messages with more
                  unscheduled packets than their length, with 128 unscheduled packets of 130, with trimmed unscheduled packets;
                  late copies after message done; zero length, 8,192 packets, a packet beyond the count, both reserved kinds;
                  a message of 8,191 packets with asks for packets 8,190, 8,189, 4,095 and 4,096, carried to completion,
                  evicted from the list by 18 smaller messages after packet 700 is granted and ranked again after them
``budget``        15% trims and 4% duplicates, then the senders stop and grants must stop at the limit with the count read over
                  the ring; a written ``GRANT_OUTSTANDING`` of 7 and a limit of 50; a core reset in mid-traffic with late copies;
                  a write of 0 in traffic. Then the grant rule: senders 1 to 9 packets ahead of their grants with
                  ``GRANT_LIMIT`` 0, so that their packets meet grants 0 to 8 deep in the grant queue and packets not yet
                  committed, in five rounds; senders 8 to 10 ahead in sustained traffic; one-packet messages, one with no
                  unscheduled packet; a 200-packet message at its window edge; the last grant of 3-packet messages answered
                  in the next cycle, for the closest message done; late packets of generations 0 to 15 after a core reset,
                  above and below the first granted offset, with grants out; reads of ``GRANT_OUTSTANDING`` in traffic
                  within the count's bounds; a write of 200 in traffic with a limit of 4,000, after which the drained count
                  must be 200 less the count that the write replaced
``same_slot``     headers to all four slices in the first cycles after a core reset, twice; headers of one slot at distances 1 to
                  4 in five shapes (in order, reversed, trim then data, duplicate, data then trim); a full window of packets
                  1 to 127 followed by packet 0, back to back
``backpressure``  ``crd_ready`` held low until ``hdr_ready`` has been low for 60 cycles, then released: the queued requests
                  must lead in slice rotation and every queued message done must precede the first grant; then ``crd_ready``
                  toggling every cycle and then random, with six reads of ``GRANT_OUTSTANDING`` in traffic in each
``registers``     every register of every node read and written with random data, read-only writes, three unmapped addresses
                  a node, nodes 5 to 7, response words and reserved bits passing through, back-to-back writes and reads
                  to one node with ``ring_out_ready`` random, a ring word offered through a ring reset
``resets``        a core reset alone in mid-traffic with a read of every node during it (error responses) and headers to every
                  slice and reads of every node just after it; a ring reset alone in mid-traffic with a read offered during it
``reset_min``     both resets at their minimum lengths from power-up, then a core reset alone, a ring reset alone and both
                  together in mid-traffic; a core reset started in each of 28 ``clk`` cycles after a register write entered
                  the ring, a ring reset and both resets in each of 8 ``ring_clk`` cycles of a write
``coalesce``      isolated trims, 3 and 17 consecutive trims, trims with a gap and in two slots, ``COALESCE_HOLD`` 5 merging
                  and not merging, trims *H* + 1 and *H* + 2 cycles apart with ``COALESCE_HOLD`` *H* of 2 and 6 (one range,
                  then two), a message that completes with its range open, 16 trims closing a range at once
================  =========================================================================================================

The workload prints the figures that sign-off reads.

=========================  ======================================================================================
Line                       Meaning
=========================  ======================================================================================
``FIGURE header_rate R``   headers accepted per cycle over the steady window, which must be 1.0
``FIGURE credit_rate R``   credits sent per cycle over the same window, which must be 1.0
``FIGURE nack_latency N``  largest retransmit latency measured without contention, which must be 12 or fewer
=========================  ======================================================================================

Every run ends with summary lines: cycles, headers, credits of each type, messages, asks, ring words, the largest retransmit latency, and how many cycles the outputs took to fall and rise around each reset.

Design review cases
-------------------

======================================================================  ==========================================
Case of the design review                                               Run
======================================================================  ==========================================
one slice at one header a cycle with a full list                        ``one_slice``
more active messages than list entries                                  ``list``
repeated trim at the window base                                        ``window``
budget leaks from trims, duplicates and a core reset                    ``budget``
one slice alone must give one credit a cycle                            ``one_slice``
memories not initialised: a header to each slice after reset            ``same_slot``
registered ``crd_ready``: held low, then toggling                       ``backpressure``
the largest message and one just over it                                ``window``
credits name the receive slot id                                        every run (credit checks)
same-slot headers at distances 1 to 4                                   ``same_slot``
a late copy after message done                                          ``window``, ``budget``
32 fully granted messages ahead of others                               ``list``
first packet to grant is min(unscheduled, packet count)                 ``window``
reset assertion and both resets together                                ``resets``, ``reset_min``
ring words just after ring reset and back-to-back writes to one node    ``registers``, ``resets``
======================================================================  ==========================================

Running the bench
-----------------

``make bench`` builds the bench with Verilator from the files in ``design.json`` and runs every entry of its plusargs, each with ``+period_ns=1.12``.
It compiles the C++ without optimization, because the run task becomes one very large function that takes the compiler about 20 minutes to optimize, and the unoptimized runs take about five times longer.
A run passes when its last line is ``BENCH PASS``.
``+trace_from=N +trace_to=M`` prints every transfer at the header and credit ports between those cycles.

Results
-------

The RTL at commit 8159f07 (``RANK_DEPTH`` 16) passes all twelve runs, run by hand with ``+seed=1``, ``+seed=2`` and ``+seed=3`` on Verilator 5.046.
``signoff run signoff/message_slice.toml --only bench`` on commit 3c9e527 passed every run, with 9.2 s of simulation for the twelve runs together.
Its one failing item is the instance name of the slices, which that configuration expects as ``dut.u_slice0``.

==============================  =======  ==========================================
Figure (run ``workload``)       Value    Bound
==============================  =======  ==========================================
header rate                     1.0000   1.0
credit rate                     1.0000   1.0
retransmit latency (cycles)     10       12 or fewer
==============================  =======  ==========================================

The same figures came out for all three seeds.

With the release 1.2 RTL and the port-level count checks, all twelve runs pass in ``make bench`` and in ``signoff run --only design,bench,coverage`` at both levels, with 7.3 s of simulation for the twelve runs together, and the slice's sweep bench passes.
Since the list run gained its sweep cases, ``make bench`` takes 36 s for the twelve runs with the unoptimized build, of which 17 s is the list run.
Coverage is 100% of lines and branches at both levels (slice 750 lines and 235 branches, top 993 and 332), with nothing listed as uncovered.
``make check-grant-mutants`` catches all nine hand-made mutants: the budget run catches the uncounted drop, the ignored granted offset, the opening by a scheduled packet and the ignored waiting grant; the list run the ignored fresh flag and the return of an unscheduled packet; the workload the ignored list offset and the ignored pop; the sweep bench the unchecked state write.
``one_slice`` holds a header rate and a credit rate of 1.0000 over 1,500 cycles.
In ``list`` and ``update`` with seed 1 at most 8 and 14 grants in a row went to a message while a smaller one could be granted, against the bound of 20.
The outputs fell by the fifth edge of each reset, and ``hdr_ready`` rose 8 ``clk`` cycles and ``ring_in_ready`` 5 ``ring_clk`` cycles after a release.

Mutants
^^^^^^^

``signoff run --only mutants`` on commit 44d1144 caught 29 of the 30 mutants drawn over all modules and all 20 in control logic at each level, which meets both bars (slice 384 s, top 967 s, two jobs each).
At the top one more mutant was set aside by the sign-off's own rule.
Earlier draws caught 29 of 30 and 18 of 20 on commit dea0887, and 25 of 30 on commits 8159f07 and 3a4c753.
A later draw at the slice left the sweep's bit 8 and ``done_generation[1]`` below as survivors.
The list run's wrap case was added for the first, and it fails with that mutant applied by hand to a copy of the RTL.

=====================================================================  ==========================================================
Mutant                                                                 What fails
=====================================================================  ==========================================================
ranked flag of one slot cleared when another slot of its group is      ``list``: every slot of every flag group is ranked
ranked or leaves the list (``slot_flags``, two mutants)                through the sweep while its group changes; the sweep ranks
                                                                       the slot a second time and a packet is granted twice
one bit of the sweep's wrapped slot search (``refill_sweep``)          ``list``: the sweep wraps to a waiting message at each
                                                                       position beside a fully granted one; ``MESSAGES_RANKED``
                                                                       stays one short
bit 8 of the spread in the sweep's wrapped slot search                 ``list``: with fully granted messages at 9 and 127 as the
(``refill_sweep``)                                                     only other candidates, the wrap from 127 picks 9 and never
                                                                       reads the waiting message at 8; ``MESSAGES_RANKED`` of
                                                                       every slice stays one short
sweep pick moved on in cycles without a read (``refill_sweep``,        ``list``: a waiting message opens behind a full list while
control)                                                               stale headers fill every other cycle, in both phases;
                                                                       ``MESSAGES_RANKED`` read during that traffic is one short
bit 9 of the received offset of an item inserted from a header or      ``window``: the largest message leaves the list past packet
the reserve (``rank_list``)                                            512 and returns through the sweep; its next packet is
                                                                       asked for again
reserve never kept (``rank_list``, control)                            ``list``: an entry is spent during a run of stale headers
                                                                       that leave the sweep no read; ``MESSAGES_RANKED`` stays
                                                                       one short
coalescer age after an extension (``nack_coalescer``)                  ``coalesce``: the hold counts again from an extension,
                                                                       with holds of 6 and 12 cycles
one bit of the bitmap's wrapped count (``update_engine``)              ``window``: a 168-packet message in every slice completes
                                                                       on its last missing packet, 120, across the bitmap's wrap
an entry held at its window cap taken as fully granted                 ``list``: such an entry, inserted behind 5 to 8 entries held
(``rank_list``)                                                        at their packet counts, stays ranked and is granted again
                                                                       once its window moves
=====================================================================  ==========================================================

Two mutants still survive, and neither can be seen at the top-level ports.

=====================================================================  ==========================================================
Mutant                                                                 Why no run fails
=====================================================================  ==========================================================
``done_generation[1]`` held at 1 between message done pulses           the spine reads the slice's done fields only with
(``slice_output``)                                                     ``done_valid``, so no top-level port shows it
``returns[1]`` held at 0 (``grant_budget``)                            every slice returns budget at the same latency from the
                                                                       header port, which takes one header a cycle, so at most one
                                                                       return arrives in a cycle and that bit is never 1
=====================================================================  ==========================================================

No stimulus at the ports can make two returns reach the count in one cycle.
The header port takes at most one header a cycle, the distributor routes it to exactly one slice, the slice pipeline never stalls, and every slice raises ``budget_return`` 5 cycles after the header is on its pins.
The sum of returns is therefore 0 or 1 in every cycle after reset, so bit 1 is never set and the mutated headroom equals the true one.
For this reason no run covers the interface chapter's case of returns of several slices in one cycle.
A copy of the RTL with the mutant applied by hand passes all twelve runs, and so does a copy with an added check that the sum never exceeds 1, without that check firing.

Coverage
^^^^^^^^

``signoff run --only coverage`` on commit 44d1144 gave 100% of lines and branches at both levels (top 968 lines and 324 branches, slice 725 and 227).
One expression is excluded: the clamp at 0 of the grant budget's count plus a grant, which needs two budget returns in one cycle, for the reason in the row above.
Coverage runs in CI from the RTL freeze on.

The gate-level runs on the synthesized and final netlists are made by the whole sign-off runs.
On the slice's release build all 24 runs passed on both netlists (run 60), and at the top they passed on run 43's netlists once the ranked list's checks were armed (run 55), and on the release build's netlists in the top's sign-off run (24 of 24, run 63).
On release 1.1's build all 24 passed at each level again (runs 67 and 68).
The slice's bench and coverage moved to 729 lines and 229 branches with the armed checks.

Ranked-list checks
^^^^^^^^^^^^^^^^^^

The ranked list's order, uniqueness and membership checks are assertions in ``rank_list``, armed at the first cycle of the slice's own reset and judged in every cycle after it.
Before that the list holds the simulator's start state, which at the top stays until the spine's reset reaches the slice.
``make check-list-assertions`` runs the list test from a random start in Verilator on the RTL and must pass, and ``make check-list-assertions-bad`` applies ``tests/cases/rank_list_duplicate_slot.patch`` to a copy, so that a reinserted message keeps its old entry, and must see the duplicate-slot check fire (run 55).
On the release 1.2 RTL and bench (commit 4d79171) the first passed and the second saw the check fire at ``rank_list.sv:539``.
The checks arm after any one cycle of reset, so a random one-cycle pulse at the top's reset stages could arm them early; the random starts of the gate-level runs have not shown it.

Slice intake promise
--------------------

A slice promises with ``intake_ready`` that it takes a header in each of the 4 cycles after one in which it is high (partition boundary chapter).
The block's own distributor stops within 3 cycles, so the top-level bench cannot reach the fourth, and ``message_slice_intake_tb`` checks the promise at the slice's pins.
It drives a header in a cycle only if ``intake_ready`` was high in one of the 4 cycles before it, and then in every such cycle while it has headers to send.
A stand-in for the spine keeps the slice's 4 NACK and 4 done credits, picks one entry a cycle and returns the pops a cycle later, and it holds the pops low for stretches so that the spine's queues fill.
A run fails unless it drove a header in each of the 4 cycles after the last cycle in which ``intake_ready`` was high, with the pops low and a spine queue full.
The bench's model lists every retransmit request and message done entry from the interface chapter's rules (coalescing with ``COALESCE_HOLD`` at 0, ranges of up to 16 packets, the done entry's slot, generation and packet count), and after the pops resume every entry must leave once and in order; at the end the counters are read over the ring.

================  ===================================================================================================
Case              What it drives
================  ===================================================================================================
``nack``          one message opened, then trimmed headers of its odd packets 1 to 41, one a cycle, with the pops low
``done``          single-packet messages completing one a cycle, with the pops low
``mixed``         trimmed headers and completing messages interleaved
``random``        random messages, trims and completions at every cycle that the promise allows, with the pops held
                  low for random stretches (``+seed=N``; 13 to 17 boundaries a run)
================  ===================================================================================================

``make check-intake-promise`` runs the six runs (the three directed cases and ``random`` with seeds 1 to 3) on ``rtl/``, and ``make check-intake-promise-before`` runs them on a copy whose ``intake_ready`` threshold is set back to release 1.3's 10 free entries, where the ``nack`` case must fail.
Both run in CI, and sign-off's slice configuration takes the bench as an extra bench, which counts for coverage and mutants but not for the bench check or a release.
On commit 96cbc86 all six runs pass with the mend, each in under 3,000 cycles and 0.03 s, and with the threshold at 10 the ``nack`` case and the random runs with seeds 1 and 2 fail: in the ``nack`` case ``intake_ready`` was last high in cycle 86, the headers of cycles 87 to 90 found the slice with no NACK credit, and the fourth request to leave was packet 41's instead of packet 9's, which was lost, while packet 41's left twice.
The ``done`` case cannot fail on that defect, because the done queue receives at most 10 entries after the register is loaded.

Write-clear counters (release 1.4)
----------------------------------

Release 1.4 was not released, and its patches, written against release 1.3's RTL and bench, run at commit edb58bb, outside the build and CI.
Release 1.4 changes the RTL and the bench by the patches in ``eco/`` (``eco/rtl.patch``, ``eco/bench.patch``), which make applies to a copy of ``rtl/`` and ``tb/`` in ``build/eco/source``; ``rtl/`` and ``tb/`` stay release 1.3's.
The bench's model answers a write to a counter with data 0 and no error and sets its count to 0, and ``BLOCK_ID`` reads revision 4.
The bench keeps its twelve runs, the most that sign-off allows: the ``registers`` run, after its own cases, takes the write-clear cases below but the saturation, and ``+test=counter_clear`` runs them all, or one by ``+case=NAME``.
Each case covers the spine's ``HEADERS_DROPPED`` and the five counters of every slice, 21 counters, unless it says otherwise.
The events come from headers that the senders never make: a reserved kind for the spine, a length of 0 or 8,192 packets or a generation that is not newer in a slot kept for the purpose, and a repeat of the first packet, or a trimmed copy of the second, in a message kept open for the purpose (each trimmed copy also closes a retransmit range, so it counts one ``NACK_RANGES`` too).

==============  ========================================================================================================
Case            What it checks
==============  ========================================================================================================
``traffic``     clears of all 21 counters posted back to back in traffic with 3% trims, 0.5% duplicates and injected events
                every 3 to 20 cycles; each clear is answered with data 0 and no error, and the count that each counter
                keeps lies between the model's counts from 64 cycles before the writes and 64 cycles after their answers
``event``       a stream of one event a cycle, 64 long, with a read of the counter from a fixed place in the pattern of the
                two clocks, then the same stream with a clear from the same place; the read returns the count before the
                event of its cycle, and the clear must leave exactly the events after the edge at which it takes effect,
                so the event of that cycle is not counted
``ring_reset``  a clear whose answer waits at ``ring_out`` when a ring reset falls is done, with its answer lost; a clear
                offered during a ring reset is taken in the reset's first cycle after release and answered; one event
                after a clear counts 1
``core_reset``  five rounds of a clear to one counter of every node during a core reset, each answered with the error bit
                and data 0; after the release, events from the first cycle of ``hdr_ready`` and a read and a clear of that
                counter at every node from the first ``ring_clk`` cycle, a different node first in each round; a served
                clear leaves only events after it, a refused one all of them
``saturated``   the spine's counter and slice 0's five counters driven to 0xFFFF by 65,538 events each (330,713 cycles), a
                clear of each, which must read 0, and one event after it, which must count 1; this case runs in
                ``make eco-bench`` alone, because it takes 86 s, more than sign-off gives a run
==============  ========================================================================================================

Each case was run alone on release 1.3's RTL with the patched bench (``make eco-bench-base``), and each failed there, on error responses and kept counts::

  FAILS ON RELEASE 1.3 +test=counter_clear +seed=13 +case=traffic      clear of HEADERS_DROPPED in traffic answered 380500000000
  FAILS ON RELEASE 1.3 +test=counter_clear +seed=13 +case=event        HEADERS_DROPPED after a clear in the cycle of an event is 128, expected 52
  FAILS ON RELEASE 1.3 +test=counter_clear +seed=13 +case=ring_reset   HEADERS_DROPPED after a clear whose answer a ring reset dropped is 3, expected 0
  FAILS ON RELEASE 1.3 +test=counter_clear +seed=13 +case=core_reset   HEADERS_DROPPED is 40 after a clear just after a core reset, with 2 of 40 events before the read
  FAILS ON RELEASE 1.3 +test=counter_clear +seed=13 +case=saturated    HEADERS_DROPPED after a clear at saturation is 65535, expected 0

On the patched copy every run passes (``make eco-bench``): the twelve runs of the design file, among them ``registers`` with the short set (37,651 cycles, 7.5 s unoptimized), and the saturation case.
An earlier form of the bench expected the clear to take effect in the cycle of its access; on the registered clear it read one event fewer than it expected at each counter, and it was corrected to the interface chapter's rule.

``make eco-clear-mutants`` applies ten hand-made mutants of the new logic to copies of the patched RTL (``eco/mutants/``) and runs the ``registers`` run first, then the others and the saturation case, until one fails.

All ten were caught by the ``registers`` run (commit 9d148c4, the patched copy of that commit):

================================  ============================================================  ===========================================================
Mutant (``eco/mutants/``)         Change                                                        First failure
================================  ============================================================  ===========================================================
``clear_combinational``           the counter clears in the cycle of the access, not the next   an event's clear leaves 57 events where 56 are expected
``clear_any_counter``             a write to any address from 0x03 up clears every counter      a counter reads 25 where the model has 40
``clear_next_counter``            each counter clears on its neighbour's address                a cleared ``NACK_RANGES`` keeps 25 events
``clear_gate_closed``             the clear does not open the counter's clock gate              a cleared counter keeps 22 events in traffic
``clear_count_kept``              the clear does not reach the count                            the same
``clear_answers_count``           a write's answer carries the count                            a clear answered with data 0x46
``clear_answers_error``           a write's answer keeps the error bit                          a clear answered with the error bit
``spine_clear_gate_closed``       the spine's clear does not open its clock gate                ``HEADERS_DROPPED`` keeps 20 events in traffic
``spine_clear_wrong_address``     the spine's clear decodes ``CREDITS_OUT``                     the same
``spine_revision_3``              ``BLOCK_ID`` keeps revision 3                                 ``BLOCK_ID`` reads 0x0C1F0003
================================  ============================================================  ===========================================================

Sign-off's own draw (``signoff run --only lock,design,bench,coverage,mutants`` of both release configurations on the patched copy of commit 9d148c4's working tree) caught 29 of 30 over all modules and 20 of 20 in control logic at each level, with release 1.3's two survivors (``done_generation[1]`` at the slice, ``returns[1]`` at the top).
The draw took new logic at both levels: at the slice ``g_counter[3].clear`` inverted and one counter's address compare stuck at 0, at the top ``dropped_clear`` inverted and the address compares of the spine's clear and of a slice counter's clear stuck at 0; all were caught.
Coverage was 100% of lines and branches at both levels, and the twelve runs took 10.2 s (slice) and 9.7 s (top) of simulation.

Known weaknesses
----------------

These were found by reading the RTL and the flow against the specification and are not yet settled.

* Before release 1.3 the stages ahead of routing timed no register behind a clock gate in the shift mode, since the timer passes no edge through a gate whose SE is held at 1 (run 57), and the routed hold ECO mended what they missed (runs 58 and 63). Both levels now lift the case analysis on ``scan_en`` there (runs 74 and 77), and the slice repairs the shift mode's hold again on its global routes at the routed ECO's 10 ps margin. The routed hold ECO's endpoints under its 10 ps margin, counted by mode (a scan input is timed in the shift mode alone): at the slice 91 in run 73 (64 shift, 27 functional, worst -33.1 ps at FF) and 67 in run 81 (57 shift, 10 functional, worst +5.8 ps, so none short of zero); at the top 113 in run 73 (78 shift, 35 functional, worst -24.4 ps) and 119 in run 81 (119 shift, none functional, worst -4.9 ps). At the top the estimates before routing read far more short shift paths than extraction (1,554 shift-mode endpoints under 10 ps on the global routes of run 75), and a repair there at 10 ps stopped at its buffer limit after 916 buffers, so the top keeps its 3 ps margin before routing and the routed ECO mends the rest; the shift mode's endpoints at the top are not yet closed before routing.
* Until run 62 the project's flat timing check had the same blind spot in the shift mode, and read the top's ``scan_in[32]`` path, 36.3 ps short at SS in sign-off, as met. It now lifts the case analysis on ``scan_en`` in that mode and reads -33.6 ps at SS and -19.8 ps at FF on that layout. Its figures differ from sign-off's by up to 8 ps there, since the mean register arrival from which the port delays count includes the gated registers once they are clocked.
* The slice's power counts the register files' Liberty power and the specification's 1.5 mW for each macro on top of it, so the power and the IR drop that follows are pessimistic estimates.
* The budget return takes the first granted offset from each header's own length and unscheduled fields, because the state word holds no copy of the message's. A sender that changes those fields within a message can make the count inexact, as the interface chapter states; no run sends such headers.
* No run sends a packet whose grant has been picked but has not yet left the credit port, whose outcome the interface chapter's *n* + 2 rule gives, so the model's case of such a packet being taken (its copy under the grant then arrives as a duplicate) is checked by the message model alone.
* A pull grant and the message done of its slot cannot be made closer than the sender's answer to the last grant; the runs reach 10 cycles, and closer distances occur only in the window above.
* Sign-off's equivalence and RTL checks compare the netlists with ``scan_en`` at 0 only, so a broken scan input path passes them. Run 72's first top had one, left by its slew ECO (a slice's chain head without a driver), and only the project's scan shift check (``check-scan-top``) found it; that check runs in ``make check-signoff``, not in CI.
* A metal-only change renews the M1 mask as well as the routing layers: a V1 via's M1 enclosure reaches up to 11 nm past the end of an M1 pin in this kit, so every pin that a change connects or disconnects changes M1. The detailed router also moves nets beside the touched ones, so the M1 of their vias changes too: the trials of run 80 changed M1 in 251 via areas at the slice and 47 at the top for 10 nets touched at each. The base comparison reports those enclosures apart and compares the cells' and the grid's M1 strictly (runs 78 and 80).
* A metal-only change's detailed route passes over the whole level: the slice's trial took 57 minutes at four threads for 10 nets (run 80), and release 1.4's change 45 minutes at eight threads for 76 nets (run 85), since the router has no region option (implementation chapter, metal-only ECO).
* At the slice, sign-off's draw of run 88 left one survivor: ``done_generation[1]`` stuck at 1 on the hold path of the done output register (its value while ``done_send`` is low). It changes the slice's ``done_*`` pins only in cycles in which ``done_valid`` is low, where no rule of the partition boundary reads them, so no bench that follows those rules can catch it.
* The top-level bench never sends a header in the fourth cycle after a slice's ``intake_ready`` was high, because the block's distributor stops within 3, so the slice's promise is checked by the slice's intake bench alone. That bench keeps ``COALESCE_HOLD`` at 0, sends only unscheduled messages of at most 128 packets and applies no reset in traffic.
* The metal ECO stage's final stage prints the pins over their slew limit but does not stop on them, and the target's own checks (base comparison, abstract, slack through the changed pins) do not read them: run 85's slice change left 100 pins over the limit at SS, which only sign-off's ``electrical`` check failed, 30 minutes after the stage.
* The spare cells are matched to a change by function alone, the nearest one without regard to timing, and a spare flop that a change uses is on no scan chain. In the top's trial of run 80 the one NOR2 that the change used stood 16 um from its nets' centre; the trial's slack was no worse than the base's (+21.4 against +20.9 ps at SS), but nothing in the stage would keep it so.
* The flat timing check counts unannotated loads by asking for the net of every driver that the parasitic report names. The clock tree's dummy loads (``clkload*/Y``, 1,711 of the 1,766 drivers in runs 72 and 73) have no net, and the timer answers with a ``NULL`` object and a warning for each, which opens every session's log. A session of run 72's linked netlists alone, which run 73 built again byte for byte, found those 1,711 pins without a net and the 55 other drivers to be unread ports, so the count of 0 loads stands. The check does not yet tell a missing net from an unconnected output.
