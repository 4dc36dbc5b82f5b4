Run 88: release 1.5, the slice's intake threshold mended and both levels laid out again
=======================================================================================

Cause and fix
-------------

A slice's ``intake_ready`` promises a header in each of the 4 cycles after a cycle in which it is
high. Release 1.3 loaded the register high with at most 6 entries in each of the slice's 16-entry
NACK and done queues (``ReadyFree`` 10), but from the cycle whose state loads the register the NACK
queue can still receive 11 entries: a range closed by each of the 4 operations in S0 to S3 and by
each of 6 headers, and the range left open after them. With the spine's queues full, a header in
the fourth cycle of the promise pushed a 17th entry, which overwrote the oldest request and left the
count one past the depth. The slice's intake bench shows it (``make check-intake-promise-before``,
commit 96cbc86)::

  case nack seed 1: 339 cycles, 22 headers, 21 requests and 0 done entries, 1 boundaries
  BENCH FAIL request 4 is slot 86 generation 1 packet 41 count 1, expected slot 86 generation 1 packet 9 count 1
  BENCH FAIL 1 of 21 requests out of place; lost first packets: 9; extra first packets: 41

``ReadyFree`` is now 11 (at most 5 entries used), and all six runs of the bench pass. The block's
own distributor stops within 3 cycles of ``intake_ready`` falling, so the top-level bench never
reached the fourth cycle. ``BLOCK_ID`` moves to revision 5 for the new release.

Build
-----

Checkout: ``/work/main`` on a new machine, with an empty ``build/``. The steps of ``make signoff``
ran one make command at a time, eight threads a stage, with the text views committed between them,
since sign-off's ``rebuilt`` check compares them with the committed ones:

=====  =============================================================  ==========================================
Step   Command (``NUM_CORES=8 SIGNOFF_CORES=4``)                      Commit of the build inputs
=====  =============================================================  ==========================================
1      ``make slice-backend``                                         8fa71f8 (the slice's RTL), 87c7db6 (the
                                                                      ECO route's retry) for the hold ECO on
2      ``make handoff-slice-files``; views committed                  bb83abd
3      ``make -k -j 2 signoff-slice top-backend                       bb83abd; 65ef175 (the H-tree layer
       SIGNOFF_FLAGS=--record`` beside the slice's release run        check) for the top from its detailed
       (``signoff run ... --release --out                             route on
       build/signoff/message_slice.release``)
4      ``make top-views handoff-top-files``; views committed          b51c5b5
5      ``make -k -j 3 signoff-top check-signoff check-handoff         b51c5b5
       SIGNOFF_FLAGS=--record`` beside the top's release run
=====  =============================================================  ==========================================

Two stages stopped and were mended on the way:

- The slice's hold ECO stopped in its detailed route's second iteration::

    [ERROR DRT-1231] Pin u_registers.g_counter\[4\].count\[5\]$_SDFFE_PP0P_/SI does not have access point

  on a net that none of its 29 delay cells touched, with no new cell beside the flop. A second
  ``detailed_route`` in the same session started from a broken state (13,894 violations after its
  first iteration, against 373 in the first run), and was stopped. The ECO library now lists such a
  pin in ``STAGE_access.txt`` and fails, and make runs the stage again, up to three times, with that
  net's wire removed along with the edited ones. The third run of the slice's stage started with
  that pin listed by hand, as the first run would have listed it, and routed to 0 violations in four iterations (16
  min). The top's hold ECO met the same error on ``g_queue[0].u_grant_queue.g_entry[0].word[19]``'s SE
  pin, and make's second run of the stage routed it.
- The top's final stage stopped on one shape of the H below M6: the ``clk`` net's 2.4 um M4 stub
  from the port (M5, at the die's south edge) to the root buffer 1.8 um from it. Each part of it
  lies within the 1.0 um window of one of the two pins, but neither window holds it whole, which the
  check had asked. The check now asks that the pins' windows cover the whole shape; on the slew
  ECO's database it finds 0 shapes with the 1.0 um window and 3 with a 0.3 um window. The top was
  built again from its detailed route, whose stage reads the check.

Result
------

::

  SIGNOFF PASS message_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS message_slice: 30 passed; not applicable: frozen, antenna, levels, faults   (release)
  SIGNOFF PASS clownfish_gs: 30 passed; not applicable: frozen, antenna, faults, record
  SIGNOFF FAIL clownfish_gs (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, faults   (release)
          fail setup_slack_ns: 0.062453, recorded as 0.020862 (within 0.0224)
  HANDOFF CHECK PASS: 19 of 19 passed

The top's release run started beside its recorded run, as in run 82, and read ``runs/signoff.csv``
before the recorded run had written release 1.5's figures, so it compared the top's setup slack with
release 1.3's. The other 30 checks of that run passed. A second release run after the recorded one
(00:31 to 00:46, 12 threads) passed::

  SIGNOFF PASS clownfish_gs: 31 passed; not applicable: frozen, antenna, faults

``make check-signoff`` passed all six of the project's checks::

  netlist: 93912 cells, 4807 scan flops (16 of them spares, 16 of those off the chains), 0 flops without scan
  scan shift: PASS, 8 chains
  netlist: 182042 cells, 22600 scan flops (80 of them spares, 80 of those off the chains), 4 flops without scan
  scan shift: PASS, 36 chains
  pass func   SS   setup_wns                   24.1 ps (limit at least 0.0 ps)
  pass func   FF   hold_wns                     4.2 ps (limit at least 0.0 ps)
  pass func   SS   insertion_delay            441.6 ps (limit at most 595.0 ps)
  pass func   SS   skew                        36.2 ps (limit at most 100.0 ps)
  pass message_slice utilization           56.37 % (within 1.00 of 56.00 %)

Both LEF abstracts are byte-identical to release 1.3's, and the slice's and the top's SDCs differ
from release 1.3's only in the reference register of each mean clock arrival and its comment.
Checksums of the hand-off set are in the release notes (release 1.5).

A local run of ``.ci/run`` on a clean clone of b51c5b5 with an empty HOME took 13 min 20 s; every
sign-off item passed and the two failing-case targets failed as they must.

Before and after
----------------

=============================================  ==========================  ==========================  ==============================================
Figure                                         Run 82 (release 1.3)        Run 88 (release 1.5)        Reason for a move over 2%
=============================================  ==========================  ==========================  ==============================================
header rate, credit rate, request latency      1.0, 1.0, 10                1.0, 1.0, 10
slice cells, synthesized / placed              40,493 / 42,328             39,842 / 41,397             -1.6% / -2.2%: synthesis of the changed RTL
                                                                                                       maps the slice differently; not traced
top cells, synthesized / placed                14,231 / 16,337             14,231 / 16,442
slice setup SS / hold FF                       +22.0 / +9.9 ps             +24.1 / +9.7 ps             setup +2.1 ps: a new layout
top setup SS / hold FF                         +20.9 / +2.9 ps             +62.5 / +4.2 ps             setup: release 1.3's worst path, through a
                                                                                                       slice's scan chain, is not the worst on the
                                                                                                       new slice views; not traced further
flat setup SS / hold FF                        +10.4 / +2.9 ps             +24.1 / +4.2 ps             the worst flat path is now the slice's own
insertion SS / FF, flat                        437.1 / 263.2 ps            441.6 / 271.3 ps            FF +3.1%: a new slice tree
flat skew SS / FF                              38.3 / 23.9 ps              36.2 / 27.5 ps              a new slice tree; within the 100 ps limit
tap spread SS / FF                             1.0 / 0.6 ps                1.6 / 1.6 ps                about 1 ps on a figure that the symmetric H
                                                                                                       holds near zero
H-tree below M6 away from its pins             0 shapes                    0 shapes                    the check now reads the pins' windows together
hold buffers, slice / top                      1.97% / 3.04%               1.85% / 3.37%               top +11%: the top's routed hold ECO added 114
                                                                                                       delay cells (run 82: 119) to a different
                                                                                                       placement; not traced
slice hold ECO endpoints                       67                          29                          the new layout
SLVT share, slice / top                        10.87% / 11.42%             14.09% / 11.49%             slice: synthesis maps more cells to SLVT;
                                                                                                       within the 35% limit
slice utilization                              56.96%                      56.37%                      fewer cells (above)
slice wire length                              276,579 um                  269,608 um                  -2.5%: fewer cells
outline, die, channel                          the same                    the same                    LEF byte-identical
IR drop, slice / top                           0.17% / 1.93%               0.17% / 1.93%
power, slice / block                           26.97 / 109.53 mW           26.97 / 109.85 mW           the block now counts each slice's measured
                                                                                                       figure instead of a typed 26.9 mW
DRC, kit deck                                  0, 0                        0, 0
scan shift                                     8 and 36 chains             8 and 36 chains
four-state reset                               pass                        pass
mutants, slice / top                           96.7%, 100% / 96.7%, 100%   96.7%, 100% / 96.7%, 100%
coverage, lines and branches                   100%, 100%                  100%, 100%
=============================================  ==========================  ==========================  ==============================================

Step times
----------

Times are the logs' times; the session paused between 22:51 and 23:26, with nothing running.

=======================================  =======================  ==========================================
Step                                     Run 88                   Note
=======================================  =======================  ==========================================
synthesis to the slice's detailed place  19:37 to 19:46 (9 min)
slice clock tree, global route           19:46 to 19:58 (12 min)
slice detailed route                     19:58 to 20:33 (35 min)  run 82: 59 min
slice routed ECO (no swaps)              20:33 to 20:35 (2 min)
slice hold ECO, first run                20:35 to 20:51 (16 min)  stopped on DRT-1231
slice hold ECO, retry in session         21:12 to 21:38           stopped by hand (13,894 violations)
slice hold ECO, with the pin listed      21:42 to 21:58 (16 min)
slice final stage, GDS, views            21:58 to 22:01 (3 min)
slice hand-off files                     22:05 to 22:08 (3 min)
slice sign-off, recorded and release     22:08 to 22:27 (19 min)
top, synthesis to the final stage        22:08 to 22:31 (23 min)  stopped on the H's layer check; the top's
                                                                  hold ECO ran twice (DRT-1231)
top, detailed route to views             22:34 to 22:51 (17 min)  hold ECO ran twice again
top hand-off files                       23:26 to 23:27 (1 min)
top sign-off (recorded)                  23:27 to 00:30 (63 min)  with a CI run beside it from 23:45
top sign-off (release), second run       00:31 to 00:46 (15 min)  12 threads, alone
``check-signoff``, ``check-handoff``     23:27 to 23:37 (10 min)
=======================================  =======================  ==========================================

Without the stops, the steps add up to about 3 h 5 min.

Unchecked and open
------------------

- No single ``make signoff`` of b51c5b5 ran from a clean checkout; the layouts repeat at a fixed
  thread count (runs 81 and 82), but this was not shown again for release 1.5.
- Why the incremental detailed route loses those pins' access, and why the top's setup slack rose
  by 41.6 ps, were not traced.
- ``make top-htree-repeat`` was not run.
