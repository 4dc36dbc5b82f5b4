Run 69: release 1.2, the grant check, from a clean checkout
=============================================================

Checkout: a clean clone of commit 1ea2233, the first commit with release 1.2's RTL and flow, with an
empty ``build/``, eight threads a stage. The slice's back end ran from 08:34; the clone was then
fast-forwarded to commit 4d79171 before any sign-off step. The commits between change only the bench,
the protocol models and documents; no file that the slice's layout is built from changed. The steps
of ``make signoff`` then ran in order, with the slice's text views committed in the clone as its
hand-off part wrote them (commit 121dd78) and its release run beside its recorded run. The top was
built again from its H-tree stage at commit e507449, which changed only that stage.

Tests first
-----------

The bench of release 1.2 (its model follows the new rule) was run on release 1.1's RTL before the
RTL changed. Every run fails on ``BLOCK_ID``, which release 1.2 reads as 0x0C1F0002. The budget run,
which now also runs the grant cases, fails on the count itself: senders that run ahead of their
grants are taken by release 1.1, their grants leave afterwards, and the resends under them are
duplicates, so every such grant keeps its unit.

::

  +test=budget +seed=6 on release 1.1's RTL (first lines)
  BENCH FAIL cycle 16675: GRANT_OUTSTANDING after the drain is 108, expected 0
  BENCH FAIL cycle 16693: message done slot 326 generation 3 count 1, no message of the slice has completed
  BENCH FAIL cycle 16803: GRANT_OUTSTANDING after the drain is 107, expected 0
  BENCH FAIL cycle 17228: GRANT_OUTSTANDING after the drain is 107, expected 0
  BENCH FAIL cycle 17878: pull grant slot 202 generation 1 packet 3 for a message that is not active (active 0, generation 0)
  BENCH FAIL cycle 17884: pull grant slot 204 packet 3 with 122 outstanding, limit 122

The drained count is the leak of the verification chapter's second weakness. The lines after it
follow from the first divergence between release 1.1 and the model, which keeps the rule of release
1.2, and were not traced one by one. The slice's sweep bench, written from the review's first
finding, fails on release 1.1 with the double grants that it looks for::

  BENCH FAIL: slot 30 packet 2 granted twice
  BENCH FAIL: slot 30 packet 3 granted twice

On release 1.2's RTL all twelve runs and the sweep bench pass, and ``make check-grant-mutants``
caught all nine hand-made mutants of the new logic (four in the budget run, two in the list run,
two in the workload run, one in the sweep bench).

The change
----------

The grant check sits in S1 of the slice's update engine. S1 already merges the state word from the
list entry, the two newest state writes and memory; the list lookup now also gives the entry's
granted offset. The output unit keeps the slots of the grants that it has committed and the spine
has not yet popped (8 entries, 56 flops), and their number for the header's slot gives the waiting
grants. The check is one compare, ``p + waiting < g``, whose sum is ready before the memory data; its
result is registered into S2, where it gates the first-arrival term of the same-slot loop through
one gate. The opening rule (``p < g0``) and the return rule (``p >= g0``) use registered fields only.

Three placements of the check were synthesized before the flow ran (ORFS synthesis, the slice's
``synth_stat`` area with the register files):

=================================================================  ================
Slice RTL                                                          Synthesized area
=================================================================  ================
release 1.1                                                        5,584.3 um2
check in S2 on the registered granted offset                       5,760.2 um2
check in S1, copy of slot and packet bits [2:0], three compares    5,695.7 um2
check in S1, copy of slots only, subtract and two compares         5,681.5 um2
check in S1, copy of slots only, one compare (release 1.2)         5,649.6 um2
the same without the copy (not a design, for its cost)             5,601.4 um2
=================================================================  ================

The check in S2 made synthesis rebuild the same-slot loop (it sits on that loop's first-arrival
term), and three compares on the memory data path cost 46 um2 more than one. The copy costs about
48 um2. The floorplan's cell area (flops as their scan twins) went from 5,103.5 um2 to 5,173.3 um2,
and it printed a utilization after routing of about 56.8% for the fixed outline.

Where the compare went
----------------------

Before the routed ECO, release 1.1's worst slice paths ran from the S3 result into the list's
ranked-flag clock gates (-19.4 ps). In this run they run from ``s2_match_first`` through the S2
forwarding mux, the window search and the first-arrival select into the S3 bitmap register
(-18.6 ps), where the registered grant result joins the first-arrival term. The placed slice had
+42.3 ps (release 1.1: +62.6 ps) and global route -26.2 ps (-28.7 ps). The routed ECO swapped 52
cells to SLVT (37 in release 1.1) and reached +3.9 ps; the final worst path runs from the list's
reserve into an entry's grant room, as in release 1.1 (+14.1 ps then)::

  eco_before: slow setup worst slack -18.6 ps, total negative slack -157.1 ps
  eco: round 1, 113 cells on failing paths, 52 to SLVT
  eco_swapped: slow setup worst slack 3.9 ps, total negative slack 0.0 ps
  final: slow setup worst slack 3.9 ps, total negative slack 0.0 ps
  final: fast hold worst slack 9.9 ps, total negative slack 0.0 ps

The H-tree after the change
---------------------------

The top's first build stopped at the H-tree stage on its own target check::

  htree: slow spine registers mean 421.0, earliest 277.5, latest 449.8 ps
  htree: slow flat skew 213.9 ps, from 277.5 to 491.3 ps
  Error: htree.tcl, 170 htree: targets missed: flat_skew slow 213.86872510463644 100.0, flat_skew fast 105.87462850875085 ...

The spine's placement moved with its new netlist, and the group of clock gates that hang on the
trunk at the centre grew from 2 to 14 gates spread along the spine. CTS cloned that group's root
buffer for two of them and drove the clone from the root's own source, so the header
distributor's 106 port registers behind one of those gates bypassed the group's delay line and
arrived 130 ps early. The H-tree stage now folds such a clone back into its group after CTS
(commit e507449), and the stage then met its targets::

  htree: clone clone_1_htree_core_gated of the group root folded back, 2 sinks to clknet_htree_core_gated
  htree: slow flat skew 90.3 ps, from 401.0 to 491.3 ps

The top's final stage then stopped on its own check of the H-tree's layers, twice::

  final: clknet_htree_centre 26.8 um, M2 0.1, M3 0.4, M4 0.2, M5 1.0, M6 22.6, M7 2.4; 0.8 um below M6 away from the pins
  Error: final.tcl, 51 final: 2 shapes of the H below M6 away from its pins, 0 pins over their slew limit

The crossbar is held to the M6 track nearest the centre's output (112.976 um) by M6 blockages 0.5 um
wide on both sides of it. In this layout a signal net (``_10770_``) runs on that track west of the
centre and a clock net of a grant queue east of it, and the router took the whole crossbar to the next free track,
at 114.192 um, with M7 jogs at the centre and the west leg and an M5 stub of 0.8 um at the east
leg's pin, 1.07 um from the buffer against the check's 1.0 um. A second attempt, not taken in,
widened the bands to 2.5 um; the router then took the west half to a track 2.9 um away and bridged
a gap in the east half on M4 and M5 (6 shapes, and one pin over its slew limit). Widening the bands
does not free the track; the next step is to route the crossbar before the signal nets, as a fixed
wire on its track.

Apart from that check the first attempt's final stage met its targets on extracted parasitics::

  final: slow tap arrivals u_slice0 160.4, u_slice1 159.2, u_slice2 158.8, u_slice3 158.2 ps, spread 2.1 ps
  final: slow insertion at the slices' latest register 450.4 ps (tap 160.4 ps, slice 290.0 ps), slices' mean 382.3 ps
  final: slow flat skew 99.3 ps, from 351.1 to 450.4 ps
  final: slow setup worst slack 61.5 ps, total negative slack 0.0 ps
  final: fast hold worst slack 3.5 ps, total negative slack 0.0 ps

The flat skew estimate sits 0.7 ps inside its target: the two clock gates that the fold put back on
the core group's root hang one buffer level above the other 12, and the earliest register (351.1 ps)
is behind one of them. Giving a clone a delay line of its own would remove that.

With no final top database, the top's sign-off runs, ``make top-htree-repeat``, ``make
check-signoff`` (but for the slice's parts below) and ``make check-handoff`` did not run, and the
top's committed views stay release 1.1's.

Slice results::

  SIGNOFF PASS message_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS message_slice: 30 passed; not applicable: frozen, antenna, levels, faults   (--release)
  scan shift: PASS, 8 chains                                                              (check-scan)
  pass message_slice hold_buffer_area       1.79 % (limit under 8.00 %)
  pass message_slice slvt_cells            10.99 % (limit at most 35.00 %)
  FAIL message_slice utilization           57.08 % (within 1.00 of 56.00 %)

The slice's abstract is byte-identical to release 1.1's, so its 307 pins and its outline are the
same: the LEF is not among the hand-off files that differ::

  $ git diff --stat 5e46c74 121dd78 -- handoff/message_slice
   handoff/message_slice/message_slice_budgets.sdc | 1216 ++++-----
   handoff/message_slice/message_slice_fast.lib    | 3070 +++++++++++------------
   handoff/message_slice/message_slice_func.sdc    |    8 +-
   handoff/message_slice/message_slice_shift.sdc   |    8 +-
   handoff/message_slice/message_slice_slow.lib    | 3070 +++++++++++------------
   handoff/message_slice/message_slice_typical.lib | 3070 +++++++++++------------

The top's port shapes were not compared, since the top has no release 1.2 layout; its floorplan
stage places them from the same script and the same slice width.


Before and after
----------------

Release 1.1's figures are those of runs 67 (slice) and 68 (top).

Slice (``message_slice``), sign-off figures unless marked:

=============================================  ===================  ===================  ==========
Figure                                         Release 1.1          Release 1.2          Change
=============================================  ===================  ===================  ==========
cells, synthesized                             39,728               40,493               +1.9%
cells, placed after routing                    40,855               41,853               +2.4%
cell area, routed                              5,390.4 um2          5,476.2 um2          +1.6%
utilization (check-shares)                     56.31%               57.08%               +0.77 pt
setup SS, functional                           +14.1 ps             +3.9 ps              -10.2 ps
setup SS, shift                                +171.9 ps            +207.6 ps            +35.7 ps
hold FF, both modes                            +9.8 ps              +9.9 ps              +0.1 ps
hold SS, both modes                            +23.2 ps             +24.4 ps             +1.2 ps
clock latency (mean, SS)                       278.7 ps             258.7 ps             -7.2%
clock skew, port skew (SS)                     37.6, 14.5 ps        34.8, 14.5 ps        -7.5%, 0
hold buffers (check-shares)                    1.79%                1.79%                0
SLVT cells (check-shares)                      15.38%               10.99%               -4.39 pt
static IR drop                                 0.152%               0.143%               -5.8%
power at the workload                          26.86 mW             26.91 mW             +0.2%
wire length                                    263,061 um           274,696 um           +4.4%
mutants, all and control                       96.7%, 100%          96.7%, 100%          0
coverage, lines and branches                   100%, 100%           100%, 100% (750,     0
                                               (729, 229)           235)
DRC (kit deck), LVS                            0, pass              0, pass              0
=============================================  ===================  ===================  ==========

The top's figures are not given: release 1.2's top has no final database.


Reasons for the moves of more than 2%:

- Cells (+2.4% placed, +1.9% synthesized), cell area (+1.6%) and wire length (+4.4%): the grant
  check (the copy of the waiting grants' slots, 62 flops with its pointers, and the compare), the
  granted offset in the list's lookup and the sweep's two compares.
- Setup at SS, functional (+14.1 to +3.9 ps): the worst path before the routed ECO moved to the
  same-slot loop (above); the ECO swaps cells on failing paths until they pass, and stopped at
  +3.9 ps. The shift mode's setup (+20.8%) has 200 ps of slack at 200 MHz and moves with the layout.
- Clock latency and skew (-7.2%, -7.5%): on the new placement the slice's tree, built from the same
  pin with the same buffer and 47 roots, came out 28 ps shorter at the tree stage (273.5 against
  301.2 ps at SS).
- SLVT share (15.38% to 10.99%): synthesis chose 7,058 SLVT cells of 40,493 against 8,982 of
  39,728; its mapping picks the flavour by timing on each netlist.
- Static IR drop (0.152% to 0.143%): 1.00 against 1.06 mV at almost the same power, with the
  switching cells placed differently.


====================================  ==================================================
Step                                  Time (26 December)
====================================  ==================================================
slice back end, clean                 08:34 to 10:34 (2 h 0 min)
slice hand-off part                   10:34 to 10:37, after the bench was final
slice sign-off, record and release    10:37 to 11:13 and to 11:24, side by side
top back end, first build             10:34 to 10:41, stopped at the H-tree stage
top back end from the H-tree stage    10:55 to 11:27, stopped at the final stage
second attempt (bands of 2.5 um)      11:31 to 12:02, stopped at the final stage
====================================  ==================================================

Not run at release 1.2: the top's sign-off runs, ``make top-htree-repeat``, ``check-scan-top``,
``check-flat-timing``, ``check-clock-targets``, the top's shares and channels, and ``make
check-handoff``. The four-state reset check, the slice's flow through global placement and both
levels' function checks ran in a CI trial of commit d3969d9 (``HOME= bash .ci/run`` on a clean
clone, 16 min 27 s, passed).

