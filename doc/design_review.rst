Design review
=============

The plan was reviewed against the requirements before design work began, and again later by reading the plan alone.
Each finding below was worked through a concrete failing case.
The table gives the case, its severity, the fix and the run or test that covers it.
Run names are those of the top-level testbench (``+test=NAME``) unless another check is named.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - One slice at one header per cycle with a full list uses the state memory's read and write port in every cycle, so evicted entries and refill reads never get a port and granted offsets are lost.
     - high
     - A ranked entry holds the whole state word and a header for a ranked slot reads nothing. A message that enters the list gives its state write to the evicted entry.
     - ``one_slice``; the slot pipeline model
   * - With more active messages than list entries, nothing records which unranked message is smallest, so the list shrinks after completions and stops holding the smallest messages.
     - high
     - Active and ranked vectors in flops, a refill sweep over free read cycles with a reserve, and the tail compare for headers of unranked messages. The slice chapter states when the list is exact.
     - ``list``; the message protocol model
   * - A trimmed packet at the window base, trimmed again on resend, lets grants run past the 128-packet window, and those packets can never be recorded.
     - high
     - Grant cap of ``min(packet count, b + 128)``; a data packet beyond the window is asked for again.
     - ``window``; the message protocol model
   * - A trimmed scheduled packet and its resend each return budget, duplicates return twice, and a core reset restarts the count under packets still in flight.
     - high
     - Budget returns only for the first untrimmed in-window arrival of a scheduled packet in an active slot; saturating count; ring write sets it.
     - ``budget``; the message protocol model
   * - One slice alone gives 0.57 credits per cycle, because the spine waits for each candidate to come back.
     - medium
     - Each slice commits grants into its own queue at the spine against queue credits.
     - ``one_slice`` (credit rate)
   * - The memories are never initialised, so after reset a header reads random words and may be taken as a duplicate.
     - high
     - Active flags in flops cleared by reset; an inactive slot ignores what it reads and writes whole words; scan blocks the memory enables.
     - ``same_slot``; gate-level runs from random and all-ones starts (not run yet); the four-state reset check
   * - A registered ``crd_ready`` either sends a credit twice or one every other cycle.
     - high
     - ``crd_ready`` drives the load enable of the credit port register; a registered copy feeds the pick.
     - ``backpressure``
   * - A 4,096-packet message wraps 12-bit packet fields, and packet 0 is granted again.
     - medium
     - 13-bit length, received and granted offsets; a longer message is dropped and counted.
     - ``window``
   * - A pull grant is issued long after its header, and nothing stores the sender or peer that it must name.
     - high
     - Credits name the receive slot id, which the transmit scheduler resolves; unused header bits are reserved.
     - the interface chapter; credit checks in every run
   * - Same-slot headers in cycles 0 and 3 miss the first header's write, because writes registered in S3 give three bypass sources, not two.
     - high
     - Every write that a read in flight cannot see is forwarded; the slice chapter lists the sources.
     - ``same_slot``; the slot pipeline model
   * - Hold repair of the macro inputs, scan and the slice-to-spine boundary needs about 8.8% of cell area, over the 8% limit.
     - medium
     - Hold repair may use the kit's HB delay cells, macro clock pins may be delayed, and spine registers facing a slice are clocked from that slice's leg.
     - hold-buffer share script after routing (not run yet)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A delayed original of a packet arrives after its resend completed the message, and reopens the inactive slot as a false message that never completes.
     - high
     - A 4-bit generation in each header and in flops for each slot; a header of a finished or older generation is dropped and counted.
     - ``window``; the message protocol model
   * - Thirty-two messages that are fully granted fill the list, so the slice has no candidate while others wait for grants.
     - high
     - Only messages with packets left to grant are ranked; a fully granted entry leaves the list and never re-enters.
     - ``list``
   * - The first packet to grant is undefined, so resent unscheduled packets come back as duplicates and leak budget.
     - high
     - The header carries the unscheduled packet count, and the granted offset starts at ``min(unscheduled, packet count)``.
     - ``window``; the message protocol model
   * - The asynchronous assertion of a reset synchronizer reaches the data inputs of synchronous-reset flops inside their setup window.
     - high
     - Two plain flops follow each synchronizer, and every synchronous reset is driven from the second.
     - ``resets``, ``reset_min``; the four-state reset check; crossings check at sign-off (not run yet)
   * - The register ring has no ready, so a word sent just after ring reset, or a second write to a busy node, is lost.
     - high
     - Ready on the ring ports and every hop, low in reset and while a node waits for its core-side access; error response for a slice whose core is in reset.
     - ``registers``, ``resets``
   * - Port budgets taken from the clock port leave out the 595 ps insertion delay, so every port register is clocked after its budget has passed.
     - high
     - Port delays count from the mean arrival of ``clk`` at the registers (signoff's ``at_mean_arrival``), and the interface chapter states the alignment that neighbours must meet.
     - timing sign-off after the clock tree (not run yet)

Review of the release 1.2 change
--------------------------------

The change that keeps the outstanding grant count exact (the grant check of the slice chapter and the grant budget rule of the interface chapter) was reviewed before its RTL was written, against the requirements, the interface, slice and spine chapters and the plan of the change.
The review worked resets, full queues, the list at ``RANK_DEPTH``, one-packet messages, the window edge and generation wrap through the plan, and one case on the release 1.1 RTL in simulation.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The refill sweep reads a slot with its one-cycle-old pick just after the slot entered the list; the list commits from the entry and evicts it with a commit while the read is in flight. The read's memory word is older than the written-back one, passes the S3 checks and enters the reserve, so packets 2 and 3 of the message are granted twice and a resend of an arrived packet is taken as a first arrival (release 1.1 RTL, in simulation).
     - high
     - A sweep read is also dropped when a state write decided in its S1 or S2 cycle names its slot, so it misses no write from two cycles before its S0 to the cycle before its S3.
     - the slice's sweep bench (``message_slice_sweep_tb``, fails on release 1.1); mutant ``sweep_written_unchecked`` of ``make check-grant-mutants``
   * - The budget return takes *g0* from each header's own length and unscheduled fields, because the state word has no room for the message's. A header whose fields differ from its message's returns a unit that no pick added, or keeps one.
     - medium
     - None in the RTL: storing *g0* for 128 slots costs 1,024 flops. The interface chapter states that the count is exact only while every header of a message carries the same fields, as the header format requires.
     - stated limit (interface chapter, grant budget)
   * - A ring read of ``GRANT_OUTSTANDING`` was said to miss at most two returns per slice; three registers lie between the S2 decision and the count.
     - low
     - The interface chapter gives the bound at the ports: a first arrival accepted at edge *a* is in the count from edge *a* + 8, up to three returns per slice.
     - ``grants`` (reads in traffic)
   * - The plan counted the grant check's cycles from the slice's pins and the grant's departure from the pick register, which mixes two numberings.
     - low
     - The interface chapter gives the rule once at the block's ports: a header accepted at the edge that ends cycle *n* is taken if its grant was picked in cycle *n* + 2 or earlier.
     - ``grants`` (senders that run ahead, and senders that answer at once)
   * - A message with unscheduled 0 can no longer open its slot; every header of it is dropped, and the message never completes.
     - low
     - A row of the interface chapter's table of requests that meet; the header format already requires unscheduled of at least 1.
     - ``grants`` (one-packet message with no unscheduled packet)
