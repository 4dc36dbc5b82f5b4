Run 74: the spine's clock tree balanced by quarter, and the shift mode timed at the top's hold stage
=====================================================================================================

Checkout: the branch's commits 8355128, e2d9d74 and the one that adds this record, on release 1.2 (run 73). Each trial copied run 73's
placed top (``05_detail_place.odb``), its synthesized netlist and the routed slice's views, and ran
the top's tree stage, hold stage and global route with four threads. Nothing was routed in detail,
extracted or signed off.

The fault
---------

Release 1.2's flat skew at SS rose to 78.6 ps (release 1.1: 42.3 ps) and the top's port skew to
40.7 ps (14.9 ps). Both extremes of the flat skew are spine registers::

  note: 21895 registers on clk, arrival 367.5 ps (u_ring_node.answer_data[15]$_SDFF_PP0_/CLK) to 446.2 ps (u_reset_control.u_core_reset_sync.stage1$_DFF_PN0_/CLK), mean 407.9 ps
  port_skew/func/SS/clk: 0.040715 ns (at most 0.056), u_header_distributor.header_accepted$_SDFF_PP0_/CLK at 0.4183, mean 0.3776

A flat session of run 73's netlists and parasitics put the slices' 18,740 registers between 391.2
and 431.6 ps, so a spine held inside that range gives a flat skew of about 40 ps.

Both extremes belong to the core group, the spine's registers more than 40 um from every tap: the
spine's south end, its north end and a band at the centre, each about 100 um from the next. The
group had one root at the centroid of all three. The tree builder's leaf buffer for the ten
registers at the south end stood at the branch point near the centre, the stage moved it to them
(run 70), and the 120 um of wire that this added lay outside the tree builder's balance::

  final: slow group clknet_htree_core_direct, 34 registers, mean 403.0, earliest 392.9, latest 418.8 ps

The core's gated group had its root among the grant queues' gates, which stood at the north end
before the tree builder moved each gate to the centre of its registers, 20 um south. For the two
gates at the south end the tree builder cloned the root, the stage folded the clone back, and the
two hung on the root's net over 181 um of M7, two buffer levels short of their siblings; their
registers came 30 ps early (342.5 ps at SS). The balance sets only each group's mean, so neither
extreme showed in it, and on placement estimates the tree stage read a spread of 38.4 ps and a
port skew of 18.2 ps: the estimate does not see the long wires as the router builds them.

Kept to the centre band (commit 8355128), the core group still arrived 16 ps after the facing groups
at global route. Timing the same pins on both estimates showed why: the placement estimate takes
every clock wire at M6's default width, and so reads the H's legs, three times that width on M7,
8 ps too slow, and the buffers after them 4 ps slower than the routed wires give::

  pin                               placement (SS)   global route (SS)
  htree_west/Y                      149.9            114.8
  htree_face_3/A (leg's end)        162.8            119.5
  htree_core/Y (trunk, no leg)      112.7            77.4

The facing groups and the taps pass the legs, the core did not, and its 13-buffer delay line took
another 0.7 ps a buffer more once routed.

The change
----------

- Every spine sink hangs on the leg of the slice whose quarter of the spine it lies in, split at the
  centre line and the centre's height (``flow/backend_top/htree.tcl``). No core group and no
  feeder on the trunk remain, and every group passes the same stages and wires of the H as the taps.
- A clock gate is grouped and its group's root placed by the centroid of the registers that it
  drives, where the tree builder moves it (``sink_place`` in ``flow/backend_top/tree.tcl``).
- A delay line takes up to three ``BUFx2`` cells in the RVT flavour, each 5.4 ps slower at SS than
  the LVT cell (1.7 ps at FF), so that a group lands within about 3 ps of its target instead of half
  a buffer's 18 ps. The line's buffers are legalised before each estimate, since legalisation after
  the balance had moved a group's mean by up to 5 ps.
- The stage's report prints the port skew as sign-off measures it (the port registers' clock
  arrival, midway between early and late, against the mean over the spine's registers) and the skew
  with the slices' earliest and latest register taken from their views. Run on run 73's final
  database and parasitics, the same measure read 40.7 ps at SS and 26.5 ps at FF, sign-off's
  figures, and the skew with the views 76.3 ps against ``check-clock-targets``' 78.6 ps.
- Within a gated group the registers behind the queues' smallest gates (24 registers, the done
  queues) came up to 12 ps before the group's mean and those behind the largest (73, the header
  port's) up to 8 ps after it: the tree builder balances the group's tree to the gates' clock pins,
  and every gate drives a subtree of two levels whatever its load. Before the delay lines are set,
  each gate's subtree takes the threshold flavours that bring its registers' mean nearest to the
  group's mean (``balance_gates``). An RVT first level added 7.2 ps at SS on a done queue's subtree,
  an SLVT one took 3.4 ps off, and the deeper level as much again. All nine settings are timed on
  every gate at once, and a gate keeps the LVT flavour unless another comes 2 ps nearer: 43 of the 78
  gates changed, with 82 ``BUFx12`` cells in RVT and 77 in SLVT out of 457.

A first trial put delay buffers in front of the early gates instead; it was dropped, since the
smallest such delay is a whole buffer, and the gates that got one overshot their siblings by about
10 ps, which left each group's spread at about 19 ps.

Results
-------

At SS unless marked; the spread is that of the spine's 3,155 registers on ``clk``, the port skew
sign-off's measure, and the skew with the views runs over the spine and each tap plus the slices'
earliest and latest register from their views.

===================================  ============  ============  ============  ============  ============
Figure                               Run 73        Centre core   Quarters      Quarters and  And gates'
                                                   (8355128)                   trims         flavours
                                                                               (e2d9d74)
===================================  ============  ============  ============  ============  ============
**Tree stage, placement estimate**
spine registers                      405.4-443.8   415.0-440.8   410.8-441.1   406.5-430.4   413.6-425.8
spine spread                         38.4 ps       25.8 ps       30.3 ps       23.9 ps       12.2 ps
port skew, SS and FF                 18.2, 7.7     not run       not run       11.2, 6.6     5.8, 4.7
leaf buffers moved, clones folded    4, 1          0, 0          0, 0          0, 0          0, 0
tap spread, SS and FF                0.7, 0.7 ps   0.7, 0.7 ps   0.7, 0.7 ps   0.7, 0.7 ps   0.7, 0.7 ps
tree cells                           734           not listed    not listed    708           708
**Global route**
spine registers                      356.4-418.7   372.7-411.7   367.5-398.4   366.3-389.9   372.3-387.7
spine spread                         62.3 ps       39.0 ps       30.9 ps       23.6 ps       15.4 ps
port skew, SS and FF                 36.5, 23.7    17.3, 10.1    13.1, 8.3     9.4, 6.1      5.8, 4.6
skew with the views                  64.3 ps       57.0 ps       46.5 ps       46.5 ps       46.4 ps
taps                                 153.9-154.8   154.1-155.1   153.9-154.8   152.6-153.6   152.6-153.6
setup, hold (FF) after repair        +49.4, +3.8   +40.8, +5.0   +48.0, +3.7   +48.3, +3.7   +43.1, +4.3
hold buffers, share of area          850, 3.40%    685, 2.76%    781, 3.14%    773, 3.11%    715, 2.88%
**Routed, extracted (run 73)**
spine spread                         76.3 ps
port skew (sign-off)                 40.7 ps
flat skew (check-clock-targets)      78.6 ps
===================================  ============  ============  ============  ============  ============

With the groups by quarter the spine lies inside the slices' range at global route (353.2 to
399.6 ps by the views), so the skew with the views is the slices' own. From run 73, where the facing
groups moved by 3 ps or less from global route to extraction while the taps came 5 ps later, and
flat timing read 1.07 times the extracted latency, the spine would span about 396 to 413 ps in flat
timing against the slices' 391 to 432 ps: a flat skew of about 41 ps, the slices' own, against
release 1.1's 42.3 ps. That is an estimate; the flat skew, sign-off's port skew and the clock slew
need the routed and extracted top. The worst setup at global route moved between +40.8 and
+49.4 ps over the trials (+43.1 ps with the last), as the balance moved the clocks at both ends of
the worst paths; the routed figure is not known.

``make top-htree-repeat``'s comparison, run by hand on the same placed database with the last
commit: both builds list the same 708 tree cells, with the same masters at the same places, and the
same figures. The insertion budget figure fell from 491.4 to 487.1 ps, since the trunk no longer
carries the core's feeder.

Shift mode at the hold stage
----------------------------

The top's hold stage timed only the functional mode, which holds ``scan_in`` at 0, and OpenSTA
passes no edge through a gate whose SE is held at 1, so the chain heads behind the spine's gates went
untimed until the routed hold ECO. A second session of the stage (``flow/backend_top/hold_shift.tcl``)
now times the shift mode with the case analysis on ``scan_en`` lifted and repairs hold to the stage's
3 ps margin::

  hold_shift_before: fast shift mode, 1834 endpoints under 10 ps of hold slack, 2 under 0 ps, worst -31.1 ps
  [INFO RSZ-0032] Inserted 2 hold buffers.
  hold_shift_after: fast shift mode, 1832 endpoints under 10 ps of hold slack, 0 under 0 ps, worst 3.0 ps

The two were ``scan_in[32]`` to ``u_ring_node.answer_data[25]`` (behind the ring node's answer
gate, -34.8 ps at FF in a session with that corner alone) and ``scan_in[35]`` to
``u_ring_node.skid_data[7]`` (-23.1 ps), the first two endpoints that run 73's routed hold ECO
mended. Run 73's own hold stage output read the same way: 1,677 endpoints under 10 ps, 3 under
0 ps, worst -26.3 ps. The count under 10 ps hardly moves, since it is the chain paths that both modes
time alike and that the functional session leaves at its 3 ps margin; a 10 ps margin there spent
the whole buffer budget in run 30. The routed ECO's count (113 endpoints in run 73) needs a routed
build to compare.

Unchecked
---------

- No detailed route, extraction, final stage, flat check or sign-off ran on the new tree.
- The spine's RTL of release 1.3 drops the ``hdr_scheduled`` registers and ties part of
  ``BLOCK_ID``; the grouping is by place and the balance by measurement, so neither depends on
  instance counts, but no run has built the tree on that netlist yet.
- The gates' subtrees now mix the LVT, RVT and SLVT flavours of ``BUFx12``; they were balanced at SS
  alone, and at FF an RVT buffer adds about a third of what it adds at SS. The estimate gave the
  spine a spread of 11.6 ps at FF, but no routed build has shown the fast corner.
- The direct groups keep the tree builder's own spread, up to 10.8 ps in a group.
