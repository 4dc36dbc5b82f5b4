Run 55: the list checks armed by the slice's reset
==================================================

Commit 571b786 arms the ranked list's checks at the first cycle of the slice's own reset. The
top's gatesim of run 43 had failed all 24 runs because the checks judged the simulator's random
start before the spine's reset reached the slices.

The checks were run from random starts on the RTL and on run 43's netlists, and once on a broken
list (``tests/cases/rank_list_duplicate_slot.patch`` drops the reinserted entry's removal, so a
message keeps its old entry).

::

  check-list-assertions-bad: [121520] %Error: rank_list.sv:536: Assertion failed in clownfish_gs_tb.dut.u_slice1.u_rank_list

==========================================================  =========  ================================
Run                                                         Wall time  Result
==========================================================  =========  ================================
top gatesim, synthesized and final netlists of run 43       305 s      24 of 24 runs pass
slice gatesim, netlists of run 42                           459 s      24 of 24 runs pass
slice design, bench and coverage                            173 s      pass, 729 of 729 lines, 229 of 229 branches
check-list-assertions (RTL, random start)                   996 s      BENCH PASS, no assertion
check-list-assertions-bad (broken list)                     1,107 s    the duplicate-slot check fires
==========================================================  =========  ================================

Every run of the workload printed ``FIGURE header_rate 1.0000``, ``FIGURE credit_rate 1.0000`` and
``FIGURE nack_latency 10`` on both netlists at both levels. At the top the spine ran as its netlist
and the slices as their RTL, so that run tested the change. The top's gatesim check still read
FAIL on its stale pending row, which was then removed.

The checks arm after any cycle of reset, so a random one-cycle pulse at the top's reset stages
could arm them before the spine is reset; three random starts and the all-ones start passed, which
is no proof. The assertions carry no message, so the bad case matches on the line number.
