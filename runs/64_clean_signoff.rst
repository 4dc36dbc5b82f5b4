Run 64: ``make signoff`` end to end from a clean checkout
=========================================================

Checkout: a clean clone of commit 43ed160 on a new machine with an empty ``build/``, and
``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_CORES=4`` as one command, 16:51 to
21:03 (4 h 12 min). Run 65 ran beside it on the same machine until 20:06, so most stages shared
the 15 cores with another run of eight threads. Two runs with the release bars followed in their own output
folders, beside the target's later steps:
``signoff run signoff/message_slice.toml -j 4 --release --out build/signoff/message_slice.release``
(20:12 to 20:41) and the same for ``clownfish_gs`` (20:20 to 21:16). ``make handoff`` followed
on the same build (4 min 35 s: no stage was redone, and the hand-off set was gathered again), with
``make check-handoff`` after it.

The slice's whole run found ``lock`` not applicable: the locked limits that it compares with the
project's copy were not reachable from the checkout's folder when that run began. Every later run
reached them and passed it (the slice's release run: 30 checks, ``lock`` among them).

::

  global_route: slow setup worst slack -27.7 ps, total negative slack -167.5 ps
  eco: round 1, 82 cells on failing paths, 25 to SLVT
  hold_eco: 74 endpoints under 10 ps
  SIGNOFF PASS message_slice: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
  final: 0 shapes of the H below M6 away from its pins
  final: slow setup worst slack 51.8 ps, total negative slack 0.0 ps
  final: fast hold worst slack 3.0 ps, total negative slack 0.0 ps
  SIGNOFF PASS clownfish_gs: 30 passed; not applicable: frozen, antenna, faults, record
  SIGNOFF PASS message_slice: 30 passed; not applicable: frozen, antenna, levels, faults   (--release)
  SIGNOFF PASS clownfish_gs: 31 passed; not applicable: frozen, antenna, faults            (--release)
  pass check-scan, pass check-scan-top, pass check-reset-x, pass check-flat-timing, pass check-clock-targets
  FAIL message_slice utilization           58.50 % (within 1.00 of 56.00 %)
  FAIL check-shares (log build/checks/check-shares.log)
  HANDOFF CHECK PASS: 19 of 19 passed

Each stage gave the figures of the release build to the last digit that its log prints: the
slice's global route, threshold swaps (25) and hold ECO (74 delay cells) as in runs 53 and 58, the
top's final stage as in run 63. The whole runs wrote ``runs/signoff.csv`` again with no change to
any row, and the release runs found every recorded figure within 2%. The GDS and SPEF files have
the release build's sizes to the byte; their checksums differ, since both formats carry the time of
writing (the top's slow and fast SPEF differ from each other only in that line).

=====================================  ==================  ==================
Figure (sign-off)                      runs 60 and 63      run 64
=====================================  ==================  ==================
slice setup SS / hold FF               +4.7 / +9.4 ps      +4.7 / +9.4 ps
slice utilization (check-shares)       58.50%              58.50%
top setup SS / hold FF                 +54.2 / +3.0 ps     +54.2 / +3.0 ps
top shift hold SS / FF                 +17.6 / +3.0 ps     +17.6 / +3.0 ps
top clock latency, skew, port skew     398.4, 39.4, 19.5   398.4, 39.4, 19.5 ps
top IR drop, power                     1.91%, 108.74 mW    1.91%, 108.74 mW
top placed cells (spine)               16,298              16,298
DRC (kit deck), both levels            0                   0
=====================================  ==================  ==================

==================================  ==============================
Step                                Wall time (beside run 65)
==================================  ==============================
slice, synthesis to final views     2 h 10 min (16:51 to 19:01)
slice hand-off part                 3 min
slice sign-off, top back end        40 min and 45 min, side by side
top views, top hand-off part        2 min
top sign-off (four cores)           59 min, beside both release runs
check-signoff                       12 min
check-handoff                       2 min
whole target                        4 h 12 min
==================================  ==============================

The target ended with status 2, since ``make check-signoff`` failed on the slice's utilization
alone; every other check in it passed with the figures of run 63 (flat setup +4.7 ps SS, flat hold
+3.0 ps FF in both modes, insertion 450.8 ps SS, flat skew 41.7 ps SS, tap spread 2.7 ps SS, hold
buffers 1.83% and 3.62%, SLVT 15.28% and 9.92%, channels 10.03 um). After ``make handoff`` the 14
text views in ``build/handoff`` were compared with the committed ones byte for byte: all equal.
