Run 72: the slice's area recovery, and release 1.2 built on it
===============================================================

Checkout: a copy of run 71's clone and build (``runs/71_release_1_2.rst``), moved to commit 8261745,
which adds the slice's area recovery stage (``flow/backend/area_eco.tcl``) between its hold ECO and
its final stage, eight threads a stage. ``make slice-backend`` redid the new stage, the final stage,
the GDS and the views, and nothing before them; every stage of the top followed, since the slice's
timing views changed.

Why
---

Run 71 left one check of ``make check-signoff`` failing::

  FAIL message_slice utilization           57.08 % (within 1.00 of 56.00 %)

Release 1.2's grant check had brought the routed cells to 5,476.2 um2 in release 1.1's outline.
A reading of run 71's final database (every cell's worst setup slack at SS on its extracted wires,
and the smallest size of its function and flavour that the flow may use) found 453 cells with 80 ps
of slack or more that came in a smaller size, most of them buffers that repair had placed
(``BUFx6f``, ``BUFx5`` and ``BUFx3`` on data nets, ``BUFx16f`` and ``BUFx12f`` on the scan enable's
tree). The utilization needed 9.4 um2 less.

Trials on run 71's database
---------------------------

Each trial chose sizes and stopped before routing (``AREA_ECO_DRY``):

==============================================  ===========  ==========  =================  ===============
Bounds (own setup slack, load slew, entry)      Resized      Saved       Worst setup, SS    Worst hold, FF
==============================================  ===========  ==========  =================  ===============
60 ps, 120 ps, 80 ps                            244          11.0 um2    +3.9 ps            +8.6 ps
60 ps, 120 ps, 80 ps; driving nets' hold kept   243          10.9 um2    +3.9 ps            +9.9 ps
30 ps, 200 ps, 50 ps; driving nets' hold kept   610          25.3 um2    +2.0 ps            +9.9 ps
the same; driving nets' setup and the loads'    588          24.3 um2    +4.0 ps            +9.9 ps
outputs' setup kept as well
==============================================  ===========  ==========  =================  ===============

The first trial shortened the worst hold path, a register's output straight to the next flop's scan
input, from +9.9 to +8.6 ps. A lighter load makes a net's driver faster, so in the second trial the
pins of the nets that drive a resized cell keep their hold slack, and hold stayed at +9.9 ps. The
third trial lost 1.9 ps on the worst setup path, although no cell on it was resized: the slew at
``_60740_/Y``, a NAND3 on it, rose from 37.7 to 49.0 ps with its load unchanged, as OpenSTA gives
when a side input slows, since it carries a cell's slowest input slew to its output. In the fourth
trial the outputs of the cells that a resized cell drives keep their setup slack too (commit
8261745), and the path kept +4.0 ps.

The stage's first start (commit f06eed6) extracted parasitics in the session that routes, which drops
the router's patch shapes from the database that it writes (implementation chapter); it was stopped
before it wrote anything, and extraction got a session of its own (85a5a7a).

Slice
-----

The stage at commit 8261745, 19:31 to 20:20::

  area_eco: 698 cells with setup slack of 50 ps and more and a smaller size
  area_eco: 588 cells to a smaller size, 24.3 um2 saved
  area_eco: fast hold worst slack 9.9 ps before, 9.9 ps after
  area_eco: wires of 1014 nets made again
  [INFO DRT-0199]   Number of violations = 7406.    (first iteration)
  [INFO DRT-0199]   Number of violations = 0.       (fifth iteration, 32 min 44 s)

Most of the resized cells are repair's buffers: 218 ``BUFx3`` and 142 ``BUFx6f`` to ``BUFx2``, 55
``BUFx6f`` and 55 ``BUFx5`` to ``BUFx3``, 39 ``BUFx5`` to ``BUFx2``. The final stage::

  cells: 5451.9 um2, hold buffers 998, 98.0 um2 (1.80% of cell area), clock buffers 610
  final: slow setup worst slack 5.4 ps, total negative slack 0.0 ps
  final: fast hold worst slack 9.8 ps, total negative slack 0.0 ps

The slice's sign-off runs, at commit 5a2dcb3 in the clone (the slice's rebuilt text views)::

  SIGNOFF PASS message_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS message_slice: 30 passed; not applicable: frozen, antenna, levels, faults   (--release)

Top
---

The top built on the new views (21:15) passed its final stage, but ``make check-scan-top`` failed::

  FAIL chain 11: broken, the path into SI of flop u_slice1/u_rank_list.entry_slot[0][6]$_DFF_P_ ends at a undriven net (port_net_42031)

The top's slew ECO had listed two pins, one of them a driver's own pin::

  slew_eco: 2 pins over their slew limit: {u_header_distributor.g_slice[1].unscheduled[2]$_DFF_P_/SI} port_buffer_42036/Y

``port_buffer_42036`` (a ``BUFx2``) drives ``scan_in[11]`` over a long wire to slice 1's
``scan_in[3]``. Given its own output as the load, ``insert_buffer`` left that net without a driver
and gave the new one two. Sign-off's equivalence check compares with ``scan_en`` at 0 only, so it
does not see a scan input's path; the scan shift check did. The top's sign-off runs were stopped.

The stage now takes a driver's pin for all the loads of its net, which share one buffer halfway
between the driver and their centroid, and fails when a net that it touched has other than one
driver (a8609bd). ``make top-slew-eco-bad`` puts the old buffer back on a scan input's port buffer
and sees that check fail on both nets::

  slew_eco_bad: caught: slew_eco: net port_net_22029 has 0 drivers
  slew_eco_bad: caught: slew_eco: net slew_eco_bad_net3076 has 2 drivers
  slew_eco_bad: the driver check fails on both nets of the bad buffer

Three restarts of the top's back end from its slew ECO followed, each stopped within two minutes by
the apply session's pin lookup: names with the database's escaped brackets (edf6bc4), one bracket too
many (01f7d62), and escaped brackets that miss a bus bit of a slice's pins, ``u_slice1/scan_in[3]``
(4b327f2). At 4b327f2 (clone 3f3b2ee) the stage inserted both buffers and routed them with 0
violations in 5 minutes, and the final stage passed at 22:02::

  slew_eco: u_header_distributor.g_slice[1].unscheduled[2]$_DFF_P_/SI gets BUFx4f_ASAP7_75t_R at (121.9, 84.4)
  slew_eco: u_slice1/scan_in[3] gets BUFx4f_ASAP7_75t_R at (125.2, 72.7)
  final: slow setup worst slack 47.6 ps, total negative slack 0.0 ps
  final: fast hold worst slack 4.4 ps, total negative slack 0.0 ps
  final: 0 pins over their slew limit

The top's sign-off runs, at commit ecb4d9c in the clone (the top's rebuilt text views)::

  SIGNOFF PASS clownfish_gs: 30 passed; not applicable: frozen, antenna, faults, record
  SIGNOFF PASS clownfish_gs: 31 passed; not applicable: frozen, antenna, faults   (--release; record 18 of 18)

The project's own checks (``make check-signoff``) passed every check::

  pass check-scan, check-scan-top (8 and 36 chains), check-reset-x, check-flat-timing, check-clock-targets
  pass func   SS   setup_wns                    5.4 ps (limit at least 0.0 ps)
  pass func   FF   hold_wns                     4.4 ps (limit at least 0.0 ps)
  pass func   SS   insertion_delay            446.2 ps (limit at most 595.0 ps)
  pass func   SS   skew                        78.6 ps (limit at most 100.0 ps)
  pass func   SS   tap_spread                   2.1 ps (limit at most 20.0 ps)
  pass message_slice hold_buffer_area       1.80 % (limit under 8.00 %)
  pass message_slice slvt_cells            10.99 % (limit at most 35.00 %)
  pass message_slice utilization           56.87 % (within 1.00 of 56.00 %)
  pass clownfish_gs  hold_buffer_area       3.66 % (limit under 8.00 %)
  pass clownfish_gs  slvt_cells             5.94 % (limit at most 35.00 %)
  pass clownfish_gs  channel_east          10.03 um (limit at most 12.00 um)

``make check-handoff``: HANDOFF CHECK PASS, 19 of 19. ``make top-htree-repeat``: both builds place
the same 734 tree cells at the same places. All three ran on the second top.

Pins and outlines
-----------------

Both abstracts are byte-identical to release 1.1's (commit 5e46c74), so their PIN sections, their
obstructions and their outlines are the same::

  $ git diff --stat 5e46c74 -- handoff/message_slice/message_slice.lef handoff/clownfish_gs/clownfish_gs.lef
  (no output)

Before and after
----------------

Release 1.1's figures are those of runs 67 (slice) and 68 (top), its release build; run 71's are
release 1.2's first build; run 72's are this run's. Sign-off figures unless marked.

=============================================  ==============  ==============  ==============  ==========
Figure                                         Release 1.1     Run 71          Run 72          Change
                                                                                               from 1.1
=============================================  ==============  ==============  ==============  ==========
**Slice** (``message_slice``)
cells, synthesized                             39,728          40,493          40,493          +1.9%
cells, placed after routing                    40,855          41,853          41,853          +2.4%
cell area, routed                              5,390.4 um2     5,476.2 um2     5,451.9 um2     +1.1%
utilization (check-shares)                     56.31%          57.08%          56.87%          +0.56 pt
setup SS, functional                           +14.1 ps        +3.9 ps         +5.4 ps         -8.7 ps
setup SS, shift                                +171.9 ps       +207.6 ps       +206.4 ps       +34.5 ps
hold FF, both modes                            +9.8 ps         +9.9 ps         +9.8 ps         0
hold SS, both modes                            +23.2 ps        +24.4 ps        +24.4 ps        +1.2 ps
clock latency (mean, SS)                       278.7 ps        258.7 ps        258.9 ps        -7.1%
clock skew, port skew (SS)                     37.6, 14.5 ps   34.8, 14.5 ps   34.7, 14.4 ps   -7.8%, -0.6%
hold buffers (check-shares)                    1.79%           1.79%           1.80%           +0.01 pt
SLVT cells (check-shares)                      15.38%          10.99%          10.99%          -4.39 pt
static IR drop                                 0.152%          0.143%          0.143%          -5.8%
power at the workload                          26.86 mW        26.91 mW        26.90 mW        +0.2%
**Top** (``clownfish_gs``)
cells, synthesized (spine)                     14,240          14,295          14,295          +0.4%
cells, placed after routing (spine)            16,286          16,674          16,398          +0.7%
cell area, routed (spine)                      2,530.5 um2     2,585.0 um2     2,557.7 um2     +1.1%
setup SS, functional                           +28.7 ps        +73.5 ps        +32.0 ps        +3.3 ps
setup SS, shift                                +360.6 ps       +308.7 ps       +309.8 ps       -50.8 ps
hold FF, both modes                            +3.0 ps         +4.6 ps         +3.5 ps         +0.5 ps
hold SS, functional and shift                  +18.0, +3.6 ps  +9.8, +9.8 ps   +11.5 ps each   -6.5, +7.9 ps
clock latency (mean, SS)                       398.9 ps        379.4 ps        377.6 ps        -5.3%
clock skew, port skew (SS)                     35.0, 14.9 ps   66.7, 29.9 ps   76.3, 40.7 ps   +118%, +173%
clock slew at register pins (TT)               not recorded    25.1 ps         27.5 ps         limit 60 ps
hold buffers (check-shares)                    3.58%           4.57%           3.66%           +0.08 pt
SLVT cells (check-shares)                      9.95%           5.74%           5.94%           -4.01 pt
static IR drop                                 1.92%           1.93%           1.93%           +0.01 pt
power at the workload, the block               109.55 mW       109.58 mW       109.56 mW       0
**Both levels, flat** (``check-flat-timing``, ``check-clock-targets``)
setup SS, both modes                           +20.7 ps        +3.9 ps         +5.4 ps         -15.3 ps
hold FF, both modes                            +3.0 ps         +4.6 ps         +4.4 ps         +1.4 ps
insertion to the latest register, SS and FF    446.5, 273.5    441.5, 262.9    446.2, 268.0    -0.1%, -2.0%
skew, SS and FF                                42.3, 32.8 ps   68.5, 33.5 ps   78.6, 41.7 ps   +86%, +27%
tap spread, SS and FF                          1.3, 1.3 ps     3.2, 2.0 ps     2.1, 1.9 ps     +0.8, +0.6 ps
mutants, all and control, each level           96.7%, 100%     96.7%, 100%     96.7%, 100%     0
coverage, lines and branches, each level       100%, 100%      100%, 100%      100%, 100%      0
DRC (kit deck), LVS, each level                0, pass         0, pass         0, pass         0
=============================================  ==============  ==============  ==============  ==========

Reasons for the moves of more than 2%, against release 1.1:

- Slice cells and area: release 1.2's grant check (run records 69 and 71); the area recovery took
  24.3 um2 of the 85.8 um2 that run 71 added, and no cell, so the cell count stays. Setup: the
  same-slot loop's worst path, as in run 71, with 1.5 ps back after the resized cells' routing. Shift
  setup, latency, skew, SLVT share, IR drop: as in run 71's record, which built the same slice up to
  its hold ECO.
- Top: its floorplan, placement and trees were built again on the slice's new views, so its
  functional setup (+32.0 ps against run 71's +73.5 ps) and its hold buffers are those of a new
  placement, and the slew ECO's two buffers came on top. The spine's skew and port skew rose again:
  the latest of its registers are the reset synchronizers behind the core group's moved leaf buffer,
  and the tree's balance sets only each group's mean (open item). The shift setup, SLVT share and
  latency moved as in run 71's record.
- Flat: the worst setup is the slice's; the flat skew follows the spine's latest registers.

Step times
----------

=======================================  ==============
Step                                     Time
=======================================  ==============
slice area recovery stage                19:31 to 20:20
slice final stage, GDS, views            20:20 to 20:24
slice sign-off (recorded, release)       20:27 to 21:12
top, floorplan to final stage            20:27 to 21:15
top again from its slew ECO (4b327f2)    21:53 to 22:03
top sign-off (recorded, release)         22:05 to 23:06
check-signoff, check-handoff             22:06 to 22:20
=======================================  ==============
