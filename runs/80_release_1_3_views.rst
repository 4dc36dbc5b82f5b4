Run 80: release 1.3's text views, the top built on run 76's slice
==================================================================

Checkout: a clean clone of commit db4e49c with run 76's build copied in (the slice of fbd7db8 to its
final stage and views, eight threads a stage), then::

  make handoff-slice-files
  make -o .../message_slice/views/message_slice.lef -o .../message_slice/final.gds top-backend top-views NUM_CORES=8
  make handoff-top-files

Why
---

Sign-off's ``rebuilt`` check compares the committed text views (``handoff/``) with the views that the
build makes, and the committed ones were release 1.2's. A clean ``make signoff`` of release 1.3 can
pass only when the views that it will build are committed first, so this run built them from the same
flow at the same thread count. The slice's flow has changed since run 76 only where the slice does not
use it (the revision tie cells' do-not-touch mark, which finds none in a slice, and the spare settings
moved into a shared file with the same values) and in the hold ECO's shared ECO library, which rebuilt
run 73's instances and DEF unchanged in run 78. Run 81 builds both levels again from a clean checkout
and shows whether this holds.

The top's first build
---------------------

The top was built from its floorplan on run 76's slice views, 12:26 to 13:08. Its final stage stopped on
the H's layer check::

  final: clknet_htree_centre 25.0 um, M2 0.1, M3 0.2, M4 0.1, M5 1.7, M6 22.0, M7 0.9; 0.9 um below M6 away from the pins
  final: 2 shapes of the H below M6 away from its pins
  final:   clknet_htree_centre M5 (114.517 112.117 114.563 112.171)
  final:   clknet_htree_centre M5 (114.528 112.132 114.552 112.988)

The detailed route stage's own check (``route_tree``) had printed the same shape after the H's own pass.
The root's net comes up on M7 and drops through a via stack to the centre buffer's input at x 118.86 um,
with an M6 landing at y 112.86 to 112.96 um, on the crossbar's held track (112.976 um) and 0.57 um west
of the centre's output. The crossbar's west half therefore has to leave the held track to get past it.
The route blockages along the crossbar cover M4 and the M6 tracks beside the held one, which leaves M5
and M7 for the step. In run 73 (3.8 um of M7) and run 75 (4.4 um) the router stepped on M7; here it
took the centre's output down on M5 to an M6 track at 112.14 um, ran west to x 114.5 um and stepped
back up on M5, 4.7 um from the centre.

Fix (commit 40cc73a): for the H's own pass the stage also blocks M5 along both halves of the crossbar, a
micron to either side and a micron short of its pins, and removes the blockage before the pass over
every net. Rebuilt from the detailed route stage, 13:16 to 13:43::

  route: 2 M5 blockages along the crossbar for the first pass
  route_tree: clknet_htree_centre 26.4 um, M2 0.1, M3 0.1, M4 0.2, M5 1.0, M6 22.2, M7 2.8; 0.0 um below M6 away from the pins
  final: 0 shapes of the H below M6 away from its pins

Final stage of the second build (not sign-off)::

  final: slow port skew 9.3 ps over 114 port registers
  final: fast port skew 7.7 ps over 114 port registers
  final: slow tap arrivals ... spread 1.1 ps;  fast ... spread 0.5 ps
  final: slow setup worst slack 28.2 ps;  fast hold worst slack 2.9 ps
  cells: 2543.4 um2, hold buffers 807, 77.3 um2 (3.04% of cell area), clock buffers 433

Views
-----

``make handoff-update`` copied the Liberty views and stand-alone SDCs of both levels into ``handoff/``
(commit c195fb9). Both LEF abstracts came out byte-identical to the committed ones, which are release
1.2's and 1.1's, so ``git diff a61301b c195fb9 -- handoff/`` lists only the Liberty views and SDCs. The SDCs
and the budget files differ from release 1.2's only in the reference register of each mean clock
arrival and the arrival in its comment; every delay value is the same.

RTL checks at db4e49c
---------------------

The same clone ran the RTL checks that ``make signoff`` does not run, on release 1.3's RTL:

==============================  =========  ==================================================
Check                           Time       Result
==============================  =========  ==================================================
``check-list-assertions``       26 min     ``+test=list +seed=3`` passed from a random start
``check-list-assertions-bad``   24 min     the duplicate slot found at ``rank_list.sv:539``
``check-grant-mutants``         16 min     9 of 9 hand-made mutants caught
==============================  =========  ==================================================

Metal-only ECO trials
---------------------

Each level's trial ran ``make metal-trial-slice`` or ``make metal-trial-top`` end to end in a clone of
its own, with four threads a stage and three for sign-off, on this run's bases: the slice of run 76
(``METAL_TRIAL_SLICE_BASE``) and the top built here on it (``METAL_TRIAL_TOP_BASE``,
``METAL_TRIAL_TOP_SLICE``). The inputs are in ``tests/cases/``: ``metal_trial_slice.patch`` and
``metal_trial_slice.txt`` (``DROPPED_LENGTH``, counter 0, saturates at 0x7FFF instead of 0xFFFF),
``metal_trial_top.patch`` and ``metal_trial_top.txt`` (``GRANT_LIMIT`` resets to 120 instead of 122,
revision 4). The change files name the cells and nets of these bases' final netlists; the slice's was
written for run 76's netlist, and the top's nets (``_13034_``, ``_03196_``, ``_19020_``) were found
in the new top's netlist with the same drivers as in run 75's.

=====================================  ==================================  ==================================
Figure                                 Slice trial (12:23 to 14:03)        Top trial (14:02 to 15:31)
=====================================  ==================================  ==================================
cells of the change                    4 (INV, NOR2, XOR2, NOR2), 3 edits  1 NOR2, 2 edits, and the revision's
                                                                           3 pins moved to their other tie
spares used                            ``spare_0_0_inv_0``,                ``spare_1_0_nor2_0``, 16.0 um from
                                       ``spare_0_0_nor2_0``,               its nets' centre
                                       ``spare_0_0_xor2``,
                                       ``spare_0_1_nor2_0``, 11 to 21 um
                                       from their nets' centres
nets rerouted, router's violations     10 nets, 168 after the first pass,  10 nets, 0 at the end
                                       0 at the end (57 min: the router
                                       passes over the whole slice)
base comparison (``same_base.py``)     21 base layers the same, every      21 base layers the same, every
                                       cell the same; M1 of V1 vias        cell the same; M1 of V1 vias
                                       differs in 251 areas                differs in 47 areas
abstract against the base's            the same (``diff`` empty)           the same (``diff`` empty)
sign-off, trial configuration          12 passed (lock, design, bench,     12 passed (the same checks, drc 0);
(``--only``, own ``--out``)            rtl, equiv, structure, frozen,      antenna not applicable
                                       placement, routing, drc 0, lvs,
                                       slack); antenna not applicable
setup SS, hold FF (sign-off)           +22.0 ps, +9.5 ps (base: +22.0,     +21.4 ps, +2.9 ps (base, run 81: +20.9, +2.9 ps)
                                       +9.9 ps)
=====================================  ==================================  ==================================

Sign-off's ``equiv`` check compared each trial's routed netlist with the patched RTL, synthesized again
by the trial's make rules, and ``bench`` ran the bench on the patched RTL. The ``frozen`` check kept
base layers, pins and outline against the base database. The M1 areas are the V1 vias' enclosures at
reconnected pins and at the pins of nets that the router moved beside them, which is why a metal-only
change renews the M1 mask too (verification chapter, known weaknesses).

The top's first trial attempt stopped at once: ``metal-trial-top-base`` copied the base's database,
netlist and GDS but not its views, and the ECO target compares the abstracts. The rule now copies the
views as the slice's does.

Not run here
------------

Sign-off of either level: run 81 builds and signs off both from a clean checkout of c195fb9.
