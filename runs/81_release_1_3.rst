Run 81: release 1.3 from one make signoff on a clean checkout
=============================================================

Checkout: a new clone of commit c195fb9, which carries release 1.3's build inputs and the text views
of run 80, with an empty ``build/`` and the locked limits beside it. One command built and judged both
levels::

  make signoff SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_CORES=4

It ended with status 2 after 4 h 14 min (15,249 s), from 13:44 to 17:58, on one failure of the project's own scan shift check (below). The release runs (``signoff run ... --release --out build/signoff/NAME.release``) ran beside
it, each started as soon as its level's hand-off files existed, and ``make top-htree-repeat
NUM_CORES=2`` followed the top's. Two metal-only ECO trials (run 80) and a local CI run shared the
machine for parts of the run.

Result
------

Both levels are SIGNOFF PASS, recorded and with the release bars::

  SIGNOFF PASS message_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS message_slice: 30 passed; not applicable: frozen, antenna, levels, faults   (release)
  SIGNOFF PASS clownfish_gs: 30 passed; not applicable: frozen, antenna, faults, record
  SIGNOFF PASS clownfish_gs: 31 passed; not applicable: frozen, antenna, faults              (release, record 18 of 18)
  HANDOFF CHECK PASS: 19 of 19 passed
  top-htree-repeat: both builds place the same 713 tree cells at the same places

``make check-signoff`` failed two of its six checks, both in the project's scan shift check, which
counted the spare flops among the scan flops that must be on a chain::

  FAIL 16 scan flops are on no chain, for example spare_0_0_flop        (check-scan)
  FAIL 80 scan flops are on no chain, for example spare_0_0_flop        (check-scan-top)

The spare flops are kept off the chains by plan (floorplan chapter, spare cells). Commit 8aef4b2 makes
the check count flops named ``spare_*`` apart and fail one that is on a chain, with a bad case in
``check-scan-bad``. ``make check-signoff`` of 8aef4b2 on run 81's build (a clone whose ``build`` is
run 81's, its own check folder) then passed all six checks, 17:15 to 17:26::

  netlist: 94918 cells, 4807 scan flops (16 of them spares, 16 of those off the chains), 0 flops without scan
  scan shift: PASS, 8 chains
  netlist: 185661 cells, 22600 scan flops (80 of them spares, 80 of those off the chains), 4 flops without scan
  scan shift: PASS, 36 chains

and ``make check-scan-bad check-scan-top-bad`` saw every broken chain and the spare on a chain fail.
The other four checks printed the same figures as in run 81's own ``check-signoff``. So every build
input of the landed commit is c195fb9's and every check passes on its build, but one whole
``make signoff`` of the landed commit, with the fixed check inside it, has not been run.
The recorded figures are those of ``runs/signoff.csv``, which the recorded runs wrote (12 of its 32
rows changed against run 73's), and the clone's ``git status`` showed only that file changed.

Run 81 built the same layouts as runs 76 and 80 at the same thread count: every database of the slice
from detailed placement to the hold ECO, and its final DEF, are byte-identical to run 76's, and those
of the top from detailed placement on, and its final DEF, to run 80's second build. The metal-only
ECO trials of run 80 were therefore made on release 1.3's bases, and the committed views, which run 80
wrote, passed ``rebuilt`` at both levels.

Before and after
----------------

Every figure of the README's table, release 1.2 (run 73) against release 1.3 (run 81). A move of more
than 2% has its reason beside it.

=============================================  ==========================  ==========================  ==============================================
Figure (README table)                          Run 73 (release 1.2)        Run 81 (release 1.3)        Reason for a move over 2%
=============================================  ==========================  ==========================  ==============================================
header rate, credit rate                       1.0, 1.0 per cycle          1.0, 1.0 per cycle
trimmed header to retransmit request           10 cycles                   10 cycles
slice cells, synthesized                       40,493                      40,493                      the slice's RTL is unchanged
slice cells, placed after routing              41,853                      42,328 (192 spares)         +1.1%
spine cells, synthesized                       14,295                      14,231                      -0.4%
spine cells, placed after routing              16,398                      16,337 (192 spares)         -0.4%
logic cells of the whole block                 158,017                     157,941
slice setup SS, hold FF                        +5.4, +9.8 ps               +22.0, +9.9 ps              setup: the stages before routing (run 77)
top setup SS, hold FF                          +32.0, +3.5 ps              +20.9, +2.9 ps              setup: the worst path is the scan output of
                                                                                                       slice 3's chain 5 to ``scan_out[29]`` in the
                                                                                                       functional mode (run 73: chain 6 to
                                                                                                       ``scan_out[30]``), which the new chain order
                                                                                                       ends at another flop; the worst register path
                                                                                                       went from +98.3 to +131.1 ps. Hold: the top
                                                                                                       repairs to a 3 ps margin, and the worst
                                                                                                       endpoint is another one
top shift setup SS, hold SS and FF             +309.8, +11.5, +3.5 ps      +345.9, +15.4, +2.9 ps      the ring node's path to the grant budget; hold
                                                                                                       as above
flat setup SS, hold FF (both modes)            +5.4, +4.4 ps               +10.4, +2.9 ps              setup: the slice's own margin (+22.0 ps); hold:
                                                                                                       the top's own worst endpoint (+2.9 ps)
insertion SS / FF, flat                        446.2 / 268.0 ps            437.1 / 263.2 ps            -2.0%, -1.8%
flat skew SS / FF                              78.6 / 41.7 ps              38.3 / 23.9 ps              the tree by quarter (runs 74 and 75)
tap spread SS / FF                             2.1 / 1.9 ps                1.0 / 0.6 ps                about 1 ps on a figure that the symmetric H
                                                                                                       holds near zero; not traced further
H-tree below M6 away from its pins             0 shapes                    0 shapes                    run 80's fix for the crossbar
H-tree built twice                             734 cells, the same         713 cells, the same         the tree by quarter groups the spine's
                                                                                                       registers in other groups (run 74: 708)
hold buffers, slice / top                      1.80% / 3.66%               1.97% / 3.04%               slice: the global route's shift-mode hold
                                                                                                       repair at 10 ps; top: fewer short paths with
                                                                                                       the tree by quarter (807 buffers, 963 before)
SLVT share, slice / top                        10.99% / 5.94%              10.87% / 11.42%             top: synthesis of the changed spine maps 2,420
                                                                                                       cells to SLVT (run 73: 1,529) and no later stage
                                                                                                       swaps any; within the 35% limit
slice utilization                              56.87%                      56.96%                      +0.09 points: the spares (0.18 points), paid by
                                                                                                       area recovery in the tree stage
slice outline, die                             11,197 um2, 53,955 um2      the same                    LEF abstracts byte-identical
channel between slices                         10.03 um                    10.03 um
spare cells, count a level                     0                           192                         new
spare cells, area a level                      0                           20.06 um2                   new
IR drop, slice / top                           0.14% / 1.93%               0.17% / 1.93%               slice: the worst point moved from a register
                                                                                                       file (0.93 mV) to a register file's clock
                                                                                                       buffer beside it (1.18 mV)
power, slice / block                           26.90 / 109.56 mW           26.97 / 109.53 mW           the top counts each slice at 26.9 mW
DRC, kit deck                                  0, 0                        0, 0
scan shift                                     8 and 36 chains             8 and 36 chains             with the fixed check (above)
four-state reset                               pass                        pass
mutants, slice / top                           96.7%, 100% / 96.7%, 100%   96.7%, 100% / 96.7%, 100%
coverage, lines and branches                   100%, 100%                  100%, 100%
clean ``make signoff``                         5 h 48 min                  4 h 14 min                  the routed area recovery stage is gone, and the
                                                                                                       slice's detailed route and hold ECO are shorter
=============================================  ==========================  ==========================  ==============================================

Weaknesses of release 1.2 fixed in the base
-------------------------------------------

Each item of the issue list of release 1.2's weaknesses, with its figure before (run 73) and after
(run 81):

================================================  ==========================  ==========================
Figure                                            Run 73 (release 1.2)        Run 81 (release 1.3)
================================================  ==========================  ==========================
flat skew SS / FF (``check-clock-targets``)       78.6 / 41.7 ps              38.3 / 23.9 ps
top's port skew SS / FF (sign-off's clocks)       40.7 / 26.5 ps              9.3 / 7.7 ps             
tap spread SS / FF, flat                          2.1 / 1.9 ps                1.0 / 0.6 ps
insertion SS / FF, flat                           446.2 / 268.0 ps            437.1 / 263.2 ps
H-tree built twice (``top-htree-repeat``)         734 cells, the same         713 cells, the same        
slice's routed hold ECO endpoints, shift /        64 / 27, worst -33.1 ps     57 / 10, worst +5.8 ps
functional
top's routed hold ECO endpoints, shift /          78 / 35, worst -24.4 ps     119 / 0, worst -4.9 ps
functional
slice setup SS: global route, extracted before    -26.2, -18.6, +5.4 ps       +25.8, +21.4, +22.0 ps
any routed ECO, sign-off                          (after SLVT swaps)          (no swaps)
slice's routed area recovery stage                51 min, second detailed     none; 61.6 um2 recovered in
                                                  route, 24.3 um2             the tree stage
clean ``make signoff``, 8 threads                 5 h 48 min                  4 h 14 min                 
spine registers of ``hdr_scheduled``              registered, 4 slices        gone; pins tied low at the top
================================================  ==========================  ==========================

The skew: in run 73 the spine's reset synchronizers behind the core group's moved leaf buffer arrived
latest (446.2 ps), and the tree's balance set only each group's mean. The tree by quarter (runs 74 and
75) hangs every spine register on the leg of its slice's quarter and gives each clock gate's subtree
the flavours that bring its registers to the group's mean; the latest register of the block is now a
slice's (``u_slot_flags.ranked[31]``), and the spine's registers span 382.6 to 404.3 ps at SS at the
final stage (run 73: 342.5 to 418.8 ps).

The shift mode before routing: the slice's ECO count fell from 91 to 67 and none of them is short of
zero; the top's count rose from 113 to 119, all in the shift mode, since the top keeps a 3 ps margin
before routing (verification chapter, known weaknesses), but its functional endpoints went from 35
to none and its worst from -24.4 to -4.9 ps.

The slice's loop correlation: the cause was the placement estimate's wire capacitance, 33 ps
optimistic against extraction over the 2,000 worst endpoints (run 77), and the missing setup repair at
global route. No RTL changed for it. Sign-off's setup is now within 1 ps of the extracted figure before
any ECO, and 3.8 ps of the global route's.

The run time: see the step times below. The slice's back end fell from 3 h 33 min to 2 h 29 min, the
top's from 48 to 40 min; the top's sign-off, whose ``drc`` check alone runs about an hour, is now the
longest step after the slice's detailed route.

Pins and outlines
-----------------

Both levels' LEF abstracts from run 81's hand-off set are byte-identical to release 1.2's committed
ones (``cmp`` against ``git show a61301b:handoff/LEVEL/LEVEL.lef``), so the outlines (slice 103.68 x
108 um, die 238.46 x 226.26 um), the slice's pins and the top's port shapes are release 1.2's, which
were release 1.1's. The PIN sections alone, cut from each file from ``PIN`` to its ``END`` by ``awk``
and compared with ``diff``::

  message_slice: 307 pins in 1.2, 307 in run 81, 2742 lines; diff lines: 0
  clownfish_gs: 376 pins in 1.2, 376 in run 81, 3066 lines; diff lines: 0

``git diff a61301b -- handoff/message_slice/message_slice.lef handoff/clownfish_gs/clownfish_gs.lef``
is empty at the landed commit.

Step times
----------

=======================================  ==============  ======================
Step                                     Run 81          Run 73
=======================================  ==============  ======================
synthesis to the slice's detailed place  13:44 to 13:59  23:43 to 23:57 (14 min)
slice clock tree with area recovery and  13:59 to 14:21  23:57 to 00:17, with the
shift-mode hold                                          global route (20 min)
slice global route with its repairs      14:21 to 14:28
slice detailed route                     14:28 to 15:36  00:17 to 01:39 (82 min)
slice routed ECO (no swaps)              15:36 to 15:38  01:39 to 02:21, with the
slice hold ECO                           15:38 to 16:11  hold ECO (42 min)
slice routed area recovery               none            02:21 to 03:12 (51 min)
slice final stage, GDS, views            16:11 to 16:14  03:12 to 03:16
slice hand-off files                     16:14 to 16:18  03:16 to 03:19
slice sign-off (recorded)                16:18 to 16:52  03:19 to 03:55
slice sign-off (release)                 16:18 to 16:59  03:19 to 04:05
top, synthesis to views                  16:18 to 16:58  03:19 to 04:07
top hand-off files                       16:58 to 17:00
top sign-off (recorded)                  17:00 to 17:58   04:09 to 05:16
top sign-off (release)                   17:00 to 17:58   04:09 to 05:17
``check-signoff``, ``check-handoff``     17:00 to 17:11   05:16 to 05:31
=======================================  ==============  ======================

Unchecked and open
------------------

- One whole ``make signoff`` of the landed commit, with the fixed scan shift check inside it, has not
  been run; its build inputs are c195fb9's, which run 81 built.
- The wall time is 4 h 14 min against the target of about four hours. The slice's detailed route (68
  min) and the top's sign-off (58 min, most of it ``drc`` and ``mutants``) are the longest steps; the
  metal trials and a CI run shared the machine during the slice's route.
- The top's routed hold ECO still mends 119 shift-mode endpoints (verification chapter).
- The top's sign-off configuration counts each slice at 26.9 mW; run 81 measured 26.97 mW.
- The slice's utilization has 0.04 points to spare.
