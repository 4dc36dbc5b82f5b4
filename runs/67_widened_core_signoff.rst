Run 67: ``make signoff`` from a clean checkout with the widened slice core and the crossbar on one track
=========================================================================================================

Checkout: a clean clone of commit 8f0175e, which carries both changes of runs 65 and 66 and the slice
and top text views that run 66's build wrote, with an empty ``build/``, and
``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_CORES=4`` as one command, 22:48 to 02:27
(3 h 40 min). Before any sign-off step began, the clone was fast-forwarded to commit 4fc6b0c, which
changes only the power at which the top's sign-off configuration enters each slice (26.9 mW, the
widened slice's own figure, for 26.7 mW) and adds the scan chain table's script; no input of a flow
stage changed. Run 66's top sign-off and ``make check-signoff`` ran again in their own clone during
the first hour (run record 66). Beside the target's later steps, in their own output folders:
``signoff run signoff/message_slice.toml -j 4 --release --out build/signoff/message_slice.release``
(01:17 to 01:45), ``make top-htree-repeat`` (01:23 to 01:24) and the same release run for
``clownfish_gs`` (01:24 to 02:17).

Changes taken in
----------------

* The slice's core reaches the outline's west and east edges, keeps one row (0.27 um) at the north
  and south edges, and is sized for the synthesized cell area grown by 6%, with the width rounded to
  the nearest 1.728 um, so the outline stays 103.68 x 108 um (run 65).
* The top's global-route stage blocks M6 on both sides of one crossbar track, so that the H-tree's
  crossbar needs no track change through M5 (run 66).

Results
-------

::

  SIGNOFF PASS message_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS message_slice: 30 passed; not applicable: frozen, antenna, levels, faults   (--release)
  SIGNOFF PASS clownfish_gs: 30 passed; not applicable: frozen, antenna, faults, record
  SIGNOFF PASS clownfish_gs: 31 passed; not applicable: frozen, antenna, faults            (--release)
  top-htree-repeat: both builds place the same 750 tree cells at the same places
  pass message_slice utilization           56.31 % (within 1.00 of 56.00 %)
  pass check-scan, pass check-scan-top, pass check-reset-x, pass check-flat-timing,
  pass check-clock-targets, pass check-shares
  message_slice views: handoff: FAIL supply pin VSS has a shape on M1
  message_slice views: handoff: FAIL supply pin VSS has a shape on M2
  message_slice views: handoff: FAIL supply pin VDD has a shape on M1
  message_slice views: handoff: FAIL supply pin VDD has a shape on M2
  HANDOFF CHECK FAIL: 18 of 19 passed

Every stage of the slice's back end and the top's final stage gave the figures of runs 65 and 66 to
the last digit that their logs print (the top's other stage logs were not compared), and the 14 text
views that the target wrote (LEF, three Liberty views and three SDCs at each level) are
byte-identical to the committed ones, which run 66's build wrote. Both whole runs passed ``lock``,
``rebuilt`` (7 views), ``drc`` (0 violations), ``gatesim`` (24 of 24) and every other check that
applies. The target ended with status 2, on ``make check-handoff`` alone.

=========================================  ===================  ===================
Figure                                     run 64 (1.0)         run 67
=========================================  ===================  ===================
slice core                                 101.52 x 105.84 um   103.68 x 107.46 um
slice utilization (check-shares)           58.50%               56.31%
slice setup SS / hold FF                   +4.7 / +9.4 ps       +14.1 / +9.8 ps
slice placed cells, cell area              41,022, 5,402.8 um2  40,855, 5,390.4 um2
slice IR drop, power                       0.33%, 26.71 mW      0.15%, 26.86 mW
top setup SS / hold FF                     +54.2 / +3.0 ps      +40.3 / +3.0 ps
top shift hold SS / FF                     +17.6 / +3.0 ps      +18.1 / +3.0 ps
top clock latency, skew, port skew         398.4, 39.4, 19.5    396.3, 35.3, 14.7 ps
top IR drop, power                         1.91%, 108.74 mW     1.92%, 109.55 mW
flat setup SS / hold FF (both modes)       +4.7 / +3.0 ps       +20.7 / +3.0 ps
flat insertion, skew, tap spread (SS)      450.8, 41.7, 2.7 ps  444.0, 42.4, 1.4 ps
hold buffers, SLVT (slice; top)            1.83%, 15.28%;       1.79%, 15.38%;
                                           3.62%, 9.92%         3.59%, 9.95%
H-tree: trunk, legs on M7                  112.5, 118.2 um      112.4, 118.5 and 117.9 um
DRC (kit deck), both levels                0                    0
check-handoff                              19 of 19             18 of 19
=========================================  ===================  ===================

The one failure is in the slice's abstract. pdngen puts every supply shape that touches the outline
into the supply pin, and with the core now reaching the outline's west and east edges that takes in
the ends of the M1 and M2 rails: 418 shapes of VDD and 424 of VSS, 18 nm squares at x = 0 and x =
103.68 um. The abstract writer passes them on as pin shapes below the signal pins' layer, which
``check-handoff`` rejects, since the slice's supply pins are its M5 straps. Run 68 fixes it where the
abstract is written.

==================================  ========================================
Step                                Wall time
==================================  ========================================
slice, synthesis to final views     2 h 01 min (22:48 to 00:49)
slice hand-off part                 3 min
slice sign-off, top back end        25 min and 29 min, side by side
top views, top hand-off part        2 min
top sign-off (four cores)           52 min, beside the top's release run
check-signoff                       10 min
check-handoff                       2 min
whole target                        3 h 40 min
==================================  ========================================

The hand-off files' checksums (``python3 flow/handoff/checksums.py build/handoff``)::

  clownfish_gs/clownfish_gs.gds        89,635,484  4d9c02084ff80e9ebdb95db7873f1ad6b814a4823263e3239a72f43340d01a41
  clownfish_gs/clownfish_gs_fast.spef  27,315,606  51228e337cbe744755e37662723d4fbb64f1ec6179622d4083183d5246bc5600
  clownfish_gs/clownfish_gs_slow.spef  27,315,606  73798b5cfce7384cc1ac69595d417e7af8d3db43b8ff51255885357e25684ff0
  message_slice/message_slice.gds      61,780,594  6cc8973921dd004f7ec41f589254b84a4de54f91851eb09418e47eb5508cf5be
  message_slice/message_slice.spef     73,142,208  12abae68e9a1b4fb7f668b364285bc1f18015b0e86ebdbb0649a47aa9c221de2
