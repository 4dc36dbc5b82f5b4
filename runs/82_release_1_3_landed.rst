Run 82: release 1.3 from one make signoff of the landed commit
================================================================

Checkout: a new clone of commit e4d41b0, which carries release 1.3's build inputs, its text views and
the scan shift check that counts the spare flops apart, with an empty ``build/`` and the locked limits
beside it. One command built and judged both levels::

  make signoff SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_CORES=4

It ended with status 0 after 3 h 58 min (14,272 s), from 18:42 to 22:40. The release runs
(``signoff run ... --release --out build/signoff/NAME.release``) ran beside it, each started as soon
as its level's hand-off files existed, and ``make top-htree-repeat NUM_CORES=2`` followed the top's.
Nothing else ran on the machine.

Result
------

::

  SIGNOFF PASS message_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS message_slice: 30 passed; not applicable: frozen, antenna, levels, faults   (release)
  SIGNOFF PASS clownfish_gs: 30 passed; not applicable: frozen, antenna, faults, record
  SIGNOFF PASS clownfish_gs: 31 passed; not applicable: frozen, antenna, faults              (release)
  HANDOFF CHECK PASS: 19 of 19 passed
  top-htree-repeat: both builds place the same 713 tree cells at the same places

``make check-signoff`` passed all six of its checks inside the run, the scan shift checks with the
spare flops counted apart::

  netlist: 94918 cells, 4807 scan flops (16 of them spares, 16 of those off the chains), 0 flops without scan
  scan shift: PASS, 8 chains
  netlist: 185661 cells, 22600 scan flops (80 of them spares, 80 of those off the chains), 4 flops without scan
  scan shift: PASS, 36 chains

The clone's ``git status`` was empty after the run: the recorded runs wrote ``runs/signoff.csv`` as
committed (from run 81).

Same layouts as run 81
----------------------

Run 82 built the same layouts as run 81 (commit c195fb9, the same build inputs) at the same thread
count:

- every database of the slice from detailed placement to the final one, and its final DEF, are
  byte-identical to run 81's (``cmp``);
- those of the top too, except the global route's database ``08_global_route.odb``, which is 60 bytes
  longer than run 81's from byte 10,147,988 on; its log is the same apart from the times, and the
  detailed route's database that follows it, and every later one, are byte-identical to run 81's. The
  cause was not traced;
- ``python3 flow/handoff/same_layout.py`` of run 81's and run 82's hand-off sets finds every file the
  same with the dates of the GDS and SPEF files left out, and every committed file under ``handoff/``
  equals run 82's built one, so ``rebuilt`` passed on the committed views;
- the 97 figures of each of the four sign-off reports equal run 81's, apart from the bench's own run
  time (``rtl_simulation_s``).

So every figure of run record 81, its before-and-after table against release 1.2 (run 73) and its
pins-and-outlines comparison hold for run 82. Both LEF abstracts of run 82's hand-off set are again
byte-identical to release 1.2's (``cmp`` against ``git show a61301b:handoff/LEVEL/LEVEL.lef``).

Checksums of run 82's hand-off set (``python3 flow/handoff/checksums.py build/handoff``)::

  clownfish_gs/clownfish_gs.gds        91,962,242  1eb6f1c2194d2c2f1746ca8063e482660a0d6ed2d5209653098eece8e4d4f2dd
  clownfish_gs/clownfish_gs_fast.spef  26,682,542  264b76975f3f1846e23575d2983d9a111cd9846bd6ab36dd0eb24a21c110b841
  clownfish_gs/clownfish_gs_slow.spef  26,682,542  a969dc23ce661d421f590adf36aff348839089f24dfdefcf050925338bcfef5c
  message_slice/message_slice.gds      64,239,530  6f9b2caaad46f2948ad1a7c5ed78e7ec4628f33dc15613b38d82e71cd9320ce0
  message_slice/message_slice.spef     77,420,032  0e1d815086e3a7d1d1cffb1d77a80932063f292fd025fb0ebc36f6c164c6b016

Step times
----------

Each step's end is its log's time; run 81 shared the machine with two metal-only ECO trials and a CI
run during the slice's route, run 82 with nothing.

=======================================  =======================  ==============
Step                                     Run 82                   Run 81
=======================================  =======================  ==============
synthesis to the slice's detailed place  18:42 to 18:56 (14 min)  13:44 to 13:59
slice clock tree with area recovery and  18:56 to 19:12 (16 min)  13:59 to 14:21
shift-mode hold
slice global route with its repairs      19:12 to 19:18 (6 min)   14:21 to 14:28
slice detailed route                     19:18 to 20:17 (59 min)  14:28 to 15:36
slice routed ECO (no swaps)              20:17 to 20:19 (2 min)   15:36 to 15:38
slice hold ECO                           20:19 to 20:50 (31 min)  15:38 to 16:11
slice final stage, GDS, views            20:50 to 20:53 (3 min)   16:11 to 16:14
slice hand-off files                     20:53 to 20:57 (4 min)   16:14 to 16:18
slice sign-off (recorded)                20:57 to 21:29 (32 min)  16:18 to 16:52
slice sign-off (release)                 20:57 to 21:39 (42 min)  16:18 to 16:59
top, synthesis to views                  20:56 to 21:37 (41 min)  16:18 to 16:58
top hand-off files                       21:37 to 21:39 (2 min)   16:58 to 17:00
top sign-off (recorded)                  21:39 to 22:40 (61 min)  17:00 to 17:58
top sign-off (release)                   21:39 to 22:40 (61 min)  17:00 to 17:58
``check-signoff``, ``check-handoff``     21:39 to 21:51 (12 min)  17:00 to 17:11
``top-htree-repeat``                     22:40 to 22:43 (3 min)   17:58 to 18:01
=======================================  =======================  ==============

The slice's back end (clock tree to views) took 1 h 57 min, and the top from synthesis to views 41
min; the top's sign-off is the longest step after the slice's detailed route, and the critical path
of the run ends with it.

Unchecked and open
------------------

- The top's routed hold ECO still mends 119 shift-mode endpoints (verification chapter).
- The top's sign-off configuration counts each slice at 26.9 mW; runs 81 and 82 measured 26.97 mW.
- The slice's utilization has 0.04 points to spare.
- Why the top's global-route database differs from run 81's in 60 bytes while every database after it
  is the same was not traced.
