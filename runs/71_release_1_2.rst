Run 71: release 1.2 from a clean checkout
==========================================

Checkout: a clean clone of commit 14a1a3e with an empty ``build/``, eight threads a stage. The
slice's back end ran from 12:55 to 15:10. The clone was then fast-forwarded to commit 3757e1f, whose
changes since 14a1a3e touch only the top's stages (the H-tree routed first, run 70, and the leaf
buffers moved to their sinks) and documents; ``make slice-backend`` then redid nothing, and the
slice's hand-off views came out equal to the committed ones (those of run 69). The slice's sign-off
runs (recorded, and with the release bars) ran beside the top's back end.

The top's back end stopped at its final stage on one pin over its Liberty slew limit::

  g_queue[1].u_nack_queue.g_entry[1].word[5]$_DFF_P_/SI  320.00  340.07  -20.07 (VIOLATED)
  Error: final.tcl, 51 final: 0 shapes of the H below M6 away from its pins, 1 pins over their slew limit

That pin is the head of chain 34, fed from its scan input's port buffer (``BUFx2``) at the die's
south edge over 170 um; the hold stage's repair, on placement estimates with a 20% margin, had left
it alone. The same pin was within its limit at SS in run 70's first build (248 ps at TT in its
sign-off preview) and at 345 ps in run 69's second attempt, so it moves with the route. The routed slew ECO (``flow/backend_top/slew_eco.tcl``) came
in four commits, three of them fixes of its own first runs in this clone: the new net's name
(insert_buffer appends a number, 826110a), two sessions, since extraction drops the router's patches
and the router then crashed on a broken net (``checkConnectivity break, net ring_in_data[36]``,
1127d9a), and ``exit`` in place of ``return`` (71d236c). At 71d236c the stage gave the pin one
``BUFx4f`` halfway to its driver, the router rerouted with 0 violations, and the final stage passed::

  slew_eco: g_queue[1].u_nack_queue.g_entry[1].word[5]$_DFF_P_/SI gets BUFx4f_ASAP7_75t_R at (121.6, 85.5)
  final: 0 shapes of the H below M6 away from its pins
  final: 0 pins over their slew limit

The top's views were then committed in the clone (7a3afd7), and its first sign-off runs failed on
``signoff/pending``, which still listed the 26 top checks of run 69 that read no database ("nothing
fails under the pending row ...: remove the row"); they were stopped. Commit fac89cc removed those
rows and the H-tree layer row, and the top's sign-off runs ran again at it.

Results
-------

Slice, at commit 14a1a3e's layout (the same figures as run 69's, which built the same inputs)::

  SIGNOFF PASS message_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS message_slice: 30 passed; not applicable: frozen, antenna, levels, faults   (--release)

Top, at commit 71d236c's layout, sign-off runs at commit fac89cc::

  SIGNOFF PASS clownfish_gs: 30 passed; not applicable: frozen, antenna, faults, record
  SIGNOFF PASS clownfish_gs: 31 passed; not applicable: frozen, antenna, faults   (--release; record 18 of 18)

The top's final stage::

  final: clknet_htree_centre 27.0 um, M2 0.1, M3 0.1, M4 0.2, M5 0.1, M6 22.8, M7 3.7; 0.0 um below M6 away from the pins
  final: 0 shapes of the H below M6 away from its pins
  final: slow tap arrivals u_slice0 160.1, u_slice1 159.0, u_slice2 157.2, u_slice3 156.9 ps, spread 3.2 ps
  final: slow flat skew 102.5 ps, from 347.7 to 450.1 ps
  final: slow setup worst slack 66.4 ps, total negative slack 0.0 ps
  final: fast hold worst slack 4.6 ps, total negative slack 0.0 ps
  final: 0 pins over their slew limit

The final stage's flat skew estimate takes every slice register at the slice's latest (290 ps), so
it overstates the skew; ``check-clock-targets`` measured 68.5 ps on both levels' netlists.

The project's own checks (``make check-signoff``) passed every check but the slice's utilization::

  pass check-scan, check-scan-top (8 and 36 chains), check-reset-x, check-flat-timing, check-clock-targets
  pass func   SS   insertion_delay            441.5 ps (limit at most 595.0 ps)
  pass func   SS   skew                        68.5 ps (limit at most 100.0 ps)
  pass func   SS   tap_spread                   3.2 ps (limit at most 20.0 ps)
  pass clownfish_gs  hold_buffer_area       4.57 % (limit under 8.00 %)
  pass clownfish_gs  slvt_cells             5.74 % (limit at most 35.00 %)
  pass clownfish_gs  channel_east          10.03 um (limit at most 12.00 um)
  FAIL message_slice utilization           57.08 % (within 1.00 of 56.00 %)

``make check-handoff``: HANDOFF CHECK PASS, 19 of 19. ``make top-htree-repeat``: both builds place
the same 743 tree cells at the same places.

Pins and outlines
-----------------

Both abstracts are byte-identical to release 1.1's (commit 5e46c74), so their PIN sections, their
obstructions and their outlines are the same::

  $ git diff --stat 5e46c74 -- handoff/message_slice/message_slice.lef handoff/clownfish_gs/clownfish_gs.lef
  (no output)

Compared PIN by PIN: the slice's 307 pins and the top's 376 ports are identical, at 103.68 by 108 um
and 238.464 by 226.26 um.

Before and after
----------------

Release 1.1's figures are those of runs 67 (slice) and 68 (top), the release build; release 1.2's
are this run's. Sign-off figures unless marked.

=============================================  ===================  ===================  ==========
Figure                                         Release 1.1          Release 1.2          Change
=============================================  ===================  ===================  ==========
**Slice** (``message_slice``)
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
**Top** (``clownfish_gs``)
cells, synthesized (spine)                     14,240               14,295               +0.4%
cells, placed after routing (spine)            16,286               16,674               +2.4%
cell area, routed (spine)                      2,530.5 um2          2,585.0 um2          +2.2%
setup SS, functional                           +28.7 ps             +73.5 ps             +44.8 ps
setup SS, shift                                +360.6 ps            +308.7 ps            -51.9 ps
hold FF, both modes                            +3.0 ps              +4.6 ps              +1.6 ps
hold SS, functional and shift                  +18.0, +3.6 ps       +9.8, +9.8 ps        -8.2, +6.2 ps
clock latency (mean, SS)                       398.9 ps             379.4 ps             -4.9%
clock skew, port skew (SS)                     35.0, 14.9 ps        66.7, 29.9 ps        +91%, +101%
clock slew at register pins (TT)               not recorded         25.1 ps              limit 60 ps
hold buffers (check-shares)                    3.58%                4.57%                +0.99 pt
SLVT cells (check-shares)                      9.95%                5.74%                -4.21 pt
static IR drop                                 1.92%                1.93%                +0.01 pt
power at the workload, the block               109.55 mW            109.58 mW            0
**Both levels, flat** (``check-flat-timing``, ``check-clock-targets``)
setup SS, both modes                           +20.7 ps             +3.9 ps              -16.8 ps
hold FF, both modes                            +3.0 ps              +4.6 ps              +1.6 ps
insertion to the latest register, SS and FF    446.5, 273.5 ps      441.5, 262.9 ps      -1.1%, -3.9%
skew, SS and FF                                42.3, 32.8 ps        68.5, 33.5 ps        +62%, +2.1%
tap spread, SS and FF                          1.3, 1.3 ps          3.2, 2.0 ps          +1.9, +0.7 ps
mutants, all and control, each level           96.7%, 100%         96.7%, 100%         0
coverage, lines and branches, each level       100%, 100%           100%, 100%           0
DRC (kit deck), LVS, each level                0, pass              0, pass              0
=============================================  ===================  ===================  ==========

Reasons for the moves of more than 2%:

- Slice: as in run 69's record, which built the same slice. Its cells, area and wire grew with the
  grant check; its setup fell to +3.9 ps, where the routed ECO stopped once the same-slot loop
  passed; its tree came out 28 ps shorter on the new placement; synthesis chose fewer SLVT cells;
  its IR drop follows the placement of its switching cells.
- Top cells (+2.4%) and area (+2.2%): the spine's new netlist (14,295 cells synthesized against
  14,240), 269 more hold buffers (1,206 against 937 in the final stage's count), the slew ECO's
  buffer and the moved tree.
- Top setup at SS, functional (+28.7 to +73.5 ps), and in the shift mode (-14.4%, with 300 ps of
  slack): the spine was placed, clocked and routed again on its new netlist; the worst paths were
  not compared one by one in this run.
- Top hold (SS functional +18.0 to +9.8 ps; SS shift +3.6 to +9.8 ps; FF +3.0 to +4.6 ps): the hold
  repair works to its margins on estimates, and the routed ECOs take what extraction still finds
  short, so these figures sit within a few ps of the margins in both releases.
- Top skew and port skew (35.0 to 66.7 ps, 14.9 to 29.9 ps) and flat skew at SS (42.3 to 68.5 ps):
  the core group's leaf buffer that served the reset controller and the ring node by the ports now
  stands by those registers, fed over the long wire that used to reach them from the die's centre,
  and they arrive latest (441.5 ps flat); the balance sets only each group's mean. Release 1.1's
  leaf buffer stood 23 um from them.
- Flat setup at SS (+20.7 to +3.9 ps): the slice's own worst path, above.
- Insertion at FF (-3.9%): the slices' trees, 10 ps shorter at FF.
- Tap spread (1.3 to 3.2 ps): the H-tree stage left 0.7 ps on placement estimates in both
  releases; on the routed wires u_slice2 and u_slice3 arrive 3 ps before u_slice0 in this run.
- Top hold-buffer share (+0.99 pt) and SLVT share (-4.21 pt): 269 more hold buffers, above; the
  flavours that synthesis and repair chose on the new netlist were not compared cell by cell.

====================================  ==================================================
Step                                  Time (26 December)
====================================  ==================================================
slice back end, clean                 12:55 to 15:10 (2 h 15 min)
slice hand-off part                   15:10 to 15:14, views equal to the committed ones
slice sign-off, record and release    15:14 to 15:58 and to 16:07, side by side
top back end, first build             15:14 to 16:07, stopped at the final stage (slew)
slew ECO stage, three failed starts   16:07 to 16:20
top back end from the slew ECO        16:25 to 16:33
top hand-off part, views committed    16:33 to 16:36
top-htree-repeat                      16:36 to 16:37
check-signoff, check-handoff          16:37 to 16:53 and to 16:55
top sign-off, first runs              16:36 to 16:40, stopped (stale pending rows)
top sign-off, record and release      16:40 to 17:34 and to 17:44
====================================  ==================================================

CI trial: ``HOME= bash .ci/run`` on a clean clone of commit fac89cc passed in 1,211 s, beside the
top's sign-off runs.
