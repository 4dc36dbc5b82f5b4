Run 85: release 1.4, the metal change on release 1.3's rebuilt base
====================================================================

Checkout: a new clone at ``/var/cache/clownfish/run85`` of commit f4c8f80, with an empty ``build/``, on a
new machine (the build of runs 83 and 84 was lost with the old one). The steps of ``make signoff`` ran
one make command at a time, eight threads a stage, with later commits pulled into the clone between
them; none of those commits touched a file that a base stage reads (README, base and change):

=====  =============================================================  ==========================================
Step   Command (``NUM_CORES=8 SIGNOFF_CORES=4``)                      Commit
=====  =============================================================  ==========================================
1      ``make slice-backend``                                         f4c8f80
2      ``make eco-wrong-base``, then ``make -k -j 3 eco-slice         76e6a87; b5759ef (the date match's SPEF
       top-backend eco-synth``                                        form) pulled during it
3      ``make -k -j 2 top-views eco-handoff-slice-files``             b5759ef; 1100c24 (the mask listing's fix)
                                                                      pulled during it
4      ``make eco-signoff-slice SIGNOFF_FLAGS=--record`` beside       18b9cde (the slice's views)
       ``make eco-top`` and the slice's release run (``signoff run
       ... --release --out
       build/signoff/message_slice-1_4.release``)
5      ``make eco-handoff-top-files`` after ``eco-top``               18b9cde
6      ``make eco-check-signoff`` beside ``make eco-check-handoff``;  7b38355 (the top's views)
       once the slice's recorded run had ended, ``make
       eco-signoff-top SIGNOFF_FLAGS=--record`` beside the top's
       release run
=====  =============================================================  ==========================================

A single ``make signoff`` could not be used, because release 1.4's text views, which sign-off's
``rebuilt`` check compares with the committed ones, exist only once the change has been built: they
were committed between steps 3 and 4 (the slice's) and steps 5 and 6 (the top's), as run 80 did for
release 1.3.

The base is release 1.3's
-------------------------

The slice's base netlist is run 82's: its SHA-256, 93a8412c105a0ad8..., is the one that the slice's
change file carries, and the metal ECO stage checked it before it started (``eco_change:
eco/message_slice.txt matches base netlist 93a8412c105a0ad8``). The top's, f5a8fe3eb6529a41..., is run 82's too, and the top's
stage checked it in the same way.

Run 82's databases were lost with the old machine, but its record gives the checksums of its hand-off
GDS and SPEF files, which carry their dates. ``flow/handoff/dated_match.py`` sets every date of a
rebuilt file to each second of a window in turn and looks for that checksum (``make
eco-base-as-run82``)::

  dated_match: build/backend/message_slice/final.gds matches 6f9b2caaad46f294 with its 191 dates at 2026-12-27 20:51:55
  dated_match: build/backend/message_slice/final.spef matches 0e1d815086e3a7d1 with its date at 2026-12-27 20:50:53
  dated_match: build/backend/clownfish_gs/final_slow.spef matches a969dc23ce661d42 with its date at 2026-12-27 21:35:39
  dated_match: build/backend/clownfish_gs/final_fast.spef matches 264b76975f3f1846 with its date at 2026-12-27 21:35:46
  dated_match: build/backend/clownfish_gs/final.gds matches 1eb6f1c2194d2c2f with its 215 dates at 2026-12-27 21:36:24

So the rebuilt base is run 82's byte for byte, apart from the dates. The base's own hand-off step
(``make handoff-slice-files`` and ``make handoff-top-files``) wrote text views that equal release 1.3's committed ones
(``cmp`` against ``handoff/release_1_3/``): the LEF, the three Liberty views, the two SDCs and the
budgets of each level. The script was seen to fail on a wrong checksum and on a window without the
date, for a GDS and a SPEF file.

The stage stops on a wrong base
-------------------------------

``make eco-wrong-base`` (step 2, on the rebuilt base) copied the slice's final netlist with one line
added and ran the slice's metal ECO stage on it. The stage stopped before it started, and left no
``metal_eco`` folder::

  eco_change: eco/message_slice.txt was written for base netlist 93a8412c105a0ad8, and .../build/eco/wrong_base/final.v is f2c36b393ece7b77

The slice's change
------------------

``make eco-slice`` (step 2, 03:26 to 04:25) copied the base into ``build/eco/message_slice/base`` and
ran the metal ECO stage with ``eco/message_slice.txt``: 46 cells to add and 86 edits.

- Spares: 46 used (5 flops, 17 inverters, 13 NAND2, 11 NOR2), 31.2 um from their nets' centres on
  average (``spare_report.txt``). Each clear flop stands 0.4 to 0.5 um from its nets' centre, but the
  NAND2 and inverters that carry each counter's reset-or-clear to its 16 flops stand 21.7 to 69.1 um
  away: the eight groups nearest the register block (columns 0 to 2, rows 0 to 2) ran out of
  inverters, NAND2 and NOR2, and the change took them from groups up to two pitches away. That is
  the sizing evidence for the next base: about twice the inverters and NAND2 in the groups over the
  register block, or a flop-and-gate group beside each counter.
- Spares left after the change (``spare_report.txt``): 15 inverters, 19 NAND2, 21 NOR2 and 11
  flops of 32, 32, 32 and 16, all 16 buffers, AO22 and XOR2; groups ``spare_0_0``, ``0_1``, ``1_0``,
  ``1_1`` and ``2_0`` hold no inverter, NAND2, NOR2 or flop but ``2_0``'s one NAND2.
- Routing: the wires of 76 nets were made again. The detailed router went from 689 violations at its
  first iteration to 0 at its seventh, in 45 min 18 s at eight threads; antenna check 0.
- The final stage: setup +21.9 ps at SS and hold +8.4 ps at FF (the base's final stage: +22.0 and
  +9.9 ps); its clock insertion means are the base's within 0.3 ps, over the same 4,701 registers
  on ``clk``, the spare flops among them.
- Worst slack through the 217 changed pins (``flow/backend/eco_paths.tcl``, the stage's own
  parasitics), in ps:

  ======  ==========  =========  ==========  =========
  Mode    setup SS    hold SS    setup FF    hold FF
  ======  ==========  =========  ==========  =========
  func    +206.6      +110.9     +561.2      +50.7
  shift   +4,156.2    +214.7     +4,441.2    +98.3
  ======  ==========  =========  ==========  =========

  The worst setup path runs through the NAND2 of counter 0x06's reset-or-clear, 43.9 um from its
  nets' centre, and one of its inverters, 66.3 um away; the worst hold path from counter 0x03's clear
  flop to its counter. The registered clear keeps every path through the change at least 184 ps
  inside the level's worst setup path.
- Base comparison (``same_base.txt``): every cell reference and label, and the 21 base layers, the
  same; the V1 vias' own M1 differs in 575 areas. The abstract equals the base's (``diff``), and so
  release 1.3's committed LEF.
- Masks (``masks.txt``, ``flow/handoff/changed_masks.py``): M2, M3, M4, M5 and the cuts V1 to V4
  differ, and M1 in the V1 vias' 575 enclosures; nothing above M5, which the slice does not route.
  The make target first stopped at this listing, which took a layer that neither layout has (V5)
  for an error; after the fix (commit 1100c24) the listing was run by hand with the same command.

The router's time: ``detailed_route`` in OpenROAD 26Q2 has no option that limits it to a region or to
a list of nets (``help detailed_route`` lists none; ``-box`` exists only in ``detailed_route_debug``,
which picks the worker that a debugger shows). In the incremental mode that the stage uses, the
router keeps the untouched nets' wires, but each iteration still sends a worker over every tile of
the die, and its pin access covers every instance. Its step times against the base's full route:

==================================  =======================  ======================================
Step                                Base route (step 1)      Metal ECO route (step 2)
==================================  =======================  ======================================
pin access                          2 min 56 s               3 min 54 s
track assignment                    21 s                     27 s
iteration 0                         14 min 05 s (13,519)     16 min 24 s (689 violations)
iteration 1                         17 min 47 s (2,393)      13 min 38 s (157)
iteration 2                         13 min 59 s              5 min 41 s (140)
iteration 3                         8 min 01 s               4 min 53 s (7)
later iterations                    6 min 42 s               4 min 39 s (1, 1, 0)
detailed route in all               1 h 0 min 39 s           45 min 18 s
==================================  =======================  ======================================

The base's hold ECO, which reroutes its own few nets the same way, took 12 min 19 s in its first
iteration alone (453 violations). So the ECO's route costs about three quarters of a full route,
whatever its size, and the first iteration, which visits every tile, is the step to cut.

The top's change
----------------

``make eco-top`` (step 4, 04:29 to 04:48) ran the top's stage with ``eco/clownfish_gs.txt`` on a copy
of the rebuilt top, with the changed slice's views and GDS: 15 cells to add and 21 edits, among them
the moves of revision bits 0 and 1 to their low tie cells and bit 2 to its high one.

- Spares: 15 used (1 flop, 6 inverters, 4 NAND2, 4 NOR2), 11.3 um from their nets' centres on
  average and 22.4 um at the most; the spine's groups stand closer to its register node than the
  slice's do to its counters. Left: 15 flops, 26 inverters, 28 NAND2 and 28 NOR2; groups
  ``spare_0_0`` and ``spare_1_0`` hold no inverter, NAND2 or NOR2 any more, and ``spare_0_1`` no
  inverter.
- Routing: 38 nets made again; the detailed router went from 83 violations to 0 in three
  iterations, in 6 min 53 s (pin access 2 min 44 s, iterations 3 min 46 s and 3 min 5 s), against
  13 min 45 s for the base's full route of the top, whose pin access took 1 min 58 s.
- The final stage: setup +27.5 ps at SS and hold +2.9 ps at FF; the H-tree keeps 0 shapes below M6
  away from its pins, and its tap spread (1.1 ps), insertion and skews are the base's final stage's
  within 0.1 ps.
- Worst slack through the 62 changed pins, in ps:

  ======  ==========  =========  ==========  =========
  Mode    setup SS    hold SS    setup FF    hold FF
  ======  ==========  =========  ==========  =========
  func    +554.9      +124.1     +810.3      +59.5
  shift   +4,541.4    +124.1     +4,744.7    +59.5
  ======  ==========  =========  ==========  =========

  The worst setup path runs through the NAND2 of the counter's reset-or-clear, the worst hold path
  through the write's decode into the clear flop.
- Base comparison: every cell reference and label and the 21 base layers the same; the V1 vias' M1
  differs in 2,446 areas (this count takes in the four slices' 575 each, since the top's GDS holds
  them). The abstract equals the base's.
- Masks of the top's GDS, which holds the changed slices: M2 to M6 and V1 to V5 differ, and M1 in
  the V1 vias' enclosures; V6 and M7 to M9 are the same. M6 and V5 differ in the top's own routing
  alone (2 and 4 areas), since the slice routes no higher than M5.

Sign-off
--------

The slice's sign-off (``signoff/message_slice_1_4.toml``, recorded, 04:29 to 05:15) and its release
run beside it::

  SIGNOFF FAIL message_slice-1_4 (not signed off): 28 passed; failed: electrical; not applicable: lock, antenna, levels, faults, record
  SIGNOFF FAIL message_slice-1_4 (not signed off): 29 passed; failed: electrical; not applicable: lock, antenna, levels, faults   (release)

        fail slew/func/SS: 100 pins over; worst spare_2_0_nor2_0/B 0.39 ns (at most 0.32), spare_1_0_nor2_0/B 0.3889 ns (at most 0.32)
        fail slew/shift/SS: 100 pins over; worst spare_2_0_nor2_0/B 0.39 ns (at most 0.32), spare_1_0_nor2_0/B 0.3889 ns (at most 0.32)

Every other check passed, among them ``rebuilt`` (the committed views of commit 18b9cde), ``frozen``
(base layers, pins and outline against the rebuilt base's final database), ``equiv`` against the
patched RTL's synthesis, ``rtl``, ``lvs``, ``drc`` (0 judged markers), ``slack`` (setup +21.9 ps SS,
hold +9.8 ps FF, both modes, extracted), ``bench`` and ``gatesim`` (24 of 24 runs on the synthesized
and the final netlists), ``coverage``, ``mutants`` (96.7% and 100%), ``power`` (26.98 mW) and ``ir``
(0.17%). ``lock`` is not applicable in the clone, whose parent folder holds no locked set; the same
configurations' ``lock`` passed in the project's own checkout (the function runs of the verification
chapter). The slice's final stage had printed the same 100 pins (``final.log``), but nothing in the
stage stops on them (verification chapter, known weaknesses).

The pins over the limit lie on twelve nets, every one of them a net that the change made or loaded:

======================================  ==============================  =====  ====================
Net                                     Driver                          Pins   Worst slew (ns)
======================================  ==============================  =====  ====================
``eco_access_low``                      NAND2x1 spare                   5      0.390
``eco_reset_clear_6``, ``_5``, ``_4``   NAND2x1 spares                  7      0.380
``eco_address_pair_3``                  NOR2x1 spare                    3      0.374
address bits 0 to 2 (``_03496_`` to     the ring node's address flops,  51     0.358
``_03498_``)                            with the change's far loads
``eco_reset_clear_low_*`` (4 nets)      INVx1 spares                    34     0.356
======================================  ==============================  =====  ====================

(from the final stage's list of 100, of which the table gives the nets of all.) Commit e870310 gives
those nets drivers of their own (run 86).

The project's own checks on the changed set (``make eco-check-signoff``, 04:52 to 05:10) passed all
six, with the four-state reset on the patched RTL of both levels and on both levels' changed
netlists (the top's with the changed slice's)::

  netlist: 94918 cells, 4807 scan flops (16 of them spares, 16 of those off the chains), 0 flops without scan
  scan shift: PASS, 8 chains
  netlist: 185661 cells, 22600 scan flops (80 of them spares, 80 of those off the chains), 4 flops without scan
  scan shift: PASS, 36 chains
  reset x (rtl, clownfish_gs): PASS; reset x (rtl, message_slice): PASS
  reset x (netlist, message_slice): PASS; reset x (netlist, clownfish_gs): PASS
  flat timing: setup +9.0 ps SS (func), hold +2.9 ps FF (both modes)
  clock targets: insertion 437.3 / 263.3 ps, skew 38.4 / 24.0 ps, tap spread 1.0 / 0.6 ps (SS / FF)
  shares: hold buffers 1.97% / 3.04%, SLVT 10.87% / 11.42%, slice utilization 56.96%, channels 10.03 um

``make eco-check-handoff`` passed 19 of 19 on the changed hand-off set (04:52 to 04:55).

The top's sign-off (``signoff/clownfish_gs_1_4.toml``, recorded, 05:15 to 06:32), once the slice's
recorded run had written its power, and its release run beside it::

  SIGNOFF FAIL clownfish_gs-1_4 (not signed off): 29 passed; failed: levels; not applicable: lock, antenna, faults, record
  SIGNOFF FAIL clownfish_gs-1_4 (not signed off): 30 passed; failed: levels; not applicable: lock, antenna, faults   (release)
        fail message_slice: build/signoff/message_slice-1_4/report.json says FAIL

``levels`` reads the slice's verdict. Every other check passed: ``rebuilt`` (the views of commit
7b38355), ``frozen``, ``equiv`` against the patched RTL's synthesis, ``rtl``, ``lvs``, ``drc``,
``electrical`` (0 pins over), ``slack`` (setup +17.4 ps at SS on slice 3's ``scan_out[5]`` to
``scan_out[29]``, release 1.3's worst path; hold +2.9 ps at FF), ``power`` (109.8 mW, each slice at
the 26.98 mW of its own run), ``ir`` (1.93%), ``bench`` and ``gatesim`` (24 of 24), ``coverage``
(100%, 100%) and ``mutants`` (96.7%, 100%); the release run's ``goals`` and figures too.

Before and after
----------------

Every figure of the README's table, release 1.3 (run 82) against release 1.4's first form (run 85). A
move of more than 2% has its reason beside it.

=============================================  ==========================  ==========================  ==============================================
Figure (README table)                          Run 82 (release 1.3)        Run 85 (release 1.4)        Reason for a move over 2%
=============================================  ==========================  ==========================  ==============================================
header rate, credit rate                       1.0, 1.0 per cycle          1.0, 1.0 per cycle
trimmed header to retransmit request           10 cycles                   10 cycles
slice cells, synthesized                       40,493                      40,521                      +0.07%: the clear flops and their decode
slice cells, placed after routing              42,328 (192 spares)         the same                    the change uses spares; every cell reference
                                                                                                       is the base's
spine cells, synthesized                       14,231                      14,510                      +2.0%: the patched spine's new logic and its
                                                                                                       synthesis around it (not traced further)
spine cells, placed after routing              16,337 (192 spares)         the same                    as at the slice
slice setup SS, hold FF                        +22.0, +9.9 ps              +21.9, +9.8 ps
top setup SS, hold FF                          +20.9, +2.9 ps              +17.4, +2.9 ps              setup -3.5 ps on the same path, slice 3's
                                                                                                       ``scan_out[5]`` to ``scan_out[29]``, through
                                                                                                       the changed slice's timing view
top shift setup SS, hold SS and FF             +345.9, +15.4, +2.9 ps      passed
flat setup SS, hold FF (both modes)            +10.4, +2.9 ps              +9.0, +2.9 ps               setup -1.4 ps (-13%) on a figure near zero; the
                                                                                                       path was not traced
insertion SS / FF, flat                        437.1 / 263.2 ps            437.3 / 263.3 ps
flat skew SS / FF                              38.3 / 23.9 ps              38.4 / 24.0 ps
tap spread SS / FF                             1.0 / 0.6 ps                1.0 / 0.6 ps
H-tree below M6 away from its pins             0 shapes                    0 shapes
H-tree built twice                             713 cells, the same         not rebuilt                 the change keeps the base's tree
hold buffers, slice / top                      1.97% / 3.04%               1.97% / 3.04%
SLVT share, slice / top                        10.87% / 11.42%             10.87% / 11.42%
slice utilization                              56.96%                      56.96%
slice outline, die                             11,197 um2, 53,955 um2      the same                    LEF abstracts byte-identical
channel between slices                         10.03 um                    10.03 um
spare cells, count a level                     192                         192; 46 used at the slice,  the change
                                                                           15 at the top
IR drop, slice / top                           0.17% / 1.93%               0.17% / 1.93%
power, slice / block                           26.97 / 109.53 mW           26.98 / 109.83 mW
DRC, kit deck                                  0, 0                        0, 0
scan shift                                     8 and 36 chains             8 and 36 chains
four-state reset                               pass (RTL)                  pass (RTL and both levels'
                                                                           changed netlists)
mutants, slice / top                           96.7%, 100% / 96.7%, 100%   96.7%, 100% / 96.7%, 100%
coverage, lines and branches                   100%, 100%                  100%, 100%
clean ``make signoff``                         3 h 58 min                  not run as one command      (step times below)
=============================================  ==========================  ==========================  ==============================================

Step times
----------

Each end is its log's or file's time; the machine also ran the bench, mutant and CI runs of the
verification chapter during step 1, and run 86 from 04:54.

==============================================  ========================  ========================
Step                                            Run 85                    Run 82 (release 1.3)
==============================================  ========================  ========================
slice: synthesis to detailed placement          00:55 to 01:10 (15 min)   14 min
slice: clock tree, area recovery, shift hold    01:10 to 01:28 (18 min)   16 min
slice: global route with its repairs            01:28 to 01:35 (7 min)    6 min
slice: detailed route                           01:35 to 02:40 (65 min)   59 min
slice: routed ECO, hold ECO                     02:40 to 03:22 (42 min)   33 min
slice: final stage, GDS, views                  03:22 to 03:26 (4 min)    3 min
``eco-wrong-base``                              03:26 (1 s)
slice: metal ECO stage (route 45 min 18 s)      03:26 to 04:17 (51 min)
slice: final stage, GDS, views, base            04:17 to 04:25 (8 min)
comparison, slack through the changed pins
patched RTL's synthesis at both levels          03:26 to 03:31 (5 min)
top: synthesis to final stage                   03:26 to 04:16 (50 min)   41 min with views
top views, slice's hand-off files               04:25 to 04:29 (4 min)
top: metal ECO stage to its mask listing        04:29 to 04:48 (19 min)
top's hand-off files                            04:48 to 04:51 (2 min)
slice sign-off (recorded)                       04:29 to 05:15 (46 min)
slice sign-off (release)                        04:29 to 05:15 (46 min)
``eco-check-handoff``                           04:52 to 04:55 (3 min)
``eco-check-signoff``                           04:52 to 05:10 (18 min)
top sign-off (recorded, and release beside it)  05:15 to 06:32 (77 min)
==============================================  ========================  ========================

The base took 2 h 31 min against run 82's 2 h 11 min for the same databases, on a machine shared
with the other runs above; the change of both levels, from the base to both hand-off sets, 1 h 25 min.

The new bench cases
-------------------

Made on the working tree before run 85's base was done (the patches of commit 9d148c4, which run 85
built); the verification chapter (write-clear counters) has the tables.

- ``make eco-bench-base``: each of the five write-clear cases alone on release 1.3's RTL with the
  patched bench; each failed, on error responses and kept counts (traffic 39 errors, event 64,
  ring reset 106, core reset 51, saturated 25).
- ``make eco-bench``: the twelve runs of the patched design file, with the short write-clear set in
  the ``registers`` run (37,651 cycles), and the saturation case (330,713 cycles, 86 s unoptimized)
  passed on the patched copy.
- ``make eco-clear-mutants``: ten hand-made mutants of the new logic, all caught by the ``registers``
  run.
- ``signoff run signoff/*_1_4.toml --only lock,design,bench,coverage,mutants``: both levels passed;
  29 of 30 mutants and 20 of 20 in control at each level, among them mutants of the new logic,
  coverage 100% and 100%, 10.2 s (slice) and 9.7 s (top) of simulation.
- ``.ci/run`` on a clean clone of commit 9d148c4 with an empty HOME: status 0 in 21 min 17 s (01:32 to 01:53, beside run 85's base),
  with ``lock,design,bench`` of both release 1.4 configurations among its runs.

A first form of the bench expected the clear in the cycle of its access, and failed on the registered
clear by one event at each counter; it was corrected to the interface chapter's rule, and the
saturation case was taken out of the sign-off runs when the design check refused a thirteenth run.

Unchecked and open
------------------

- Release 1.4 is not signed off: the slice fails sign-off's slew check. The second form of the
  slice's change (run 86) leaves 4 pins over by at most 2.3 ps; a third form and a whole sign-off
  of both levels on it are still to come, and then one clean ``make signoff SIGNOFF_FLAGS=--record``
  of the landed commit with ``--release``, ``check-signoff`` and ``check-handoff``.
- These steps ran one make command at a time with commits pulled between them, not as one
  ``make signoff``.
- The metal ECO stage does not stop on pins over their slew limit (verification chapter).
- Why the flat setup figure moved from +10.4 to +9.0 ps, and why the slice's excepted endpoints rose
  from 180 to 200, was not traced (the five clear flops, whose data input reads the core reset
  through the access's valid, would give 20 over two modes and two corners).
- The layout picture of the changed slice (``doc/images/message_slice_release_1_4.png``, magenta:
  the spares in use; orange: unused spares) was made from this run's first form.
