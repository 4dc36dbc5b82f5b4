Run 62: the top routed clean, and its first whole sign-off run on the rebuilt layout
====================================================================================

Checkout: the clean clone of run 53 at commit 417d0f0 (floorplan with no cell under the trunk,
run 61), ``make top-place`` and ``make top-backend`` on the routed slice of run 58; eight threads a
stage. The final stage's H-tree layer check failed on three shapes, and the build was made again
from the H-tree stage at commit 0e5999a with the check windowed on the tree cells' outlines
(``flow/backend_top/tree_layers.tcl``). The second build placed the same 752 tree cells and routed
to the same 155,675 um of wire. ``signoff run signoff/clownfish_gs.toml -j 5 --record`` then
judged it.

::

  outline: no cell under the trunk from (118.032, 1.350) to (120.432, 111.528)
  placed: worst slack 197.3 ps, total negative slack 0.0 ps
  [INFO DRT-0199]   Number of violations = 0.      (7th iteration)
  final: 0 shapes of the H below M6 away from its pins
  final: slow tap arrivals u_slice0 159.5, u_slice1 158.1, u_slice2 158.5, u_slice3 157.8 ps, spread 1.7 ps
  final: slow flat skew 80.6 ps, from 368.9 to 449.5 ps
  final: fast hold worst slack 1.4 ps, total negative slack 0.0 ps
  top-htree-repeat: both builds place the same 752 tree cells at the same places

The router's markers went 5,537, 795, 451, 15, 11, 10, 10 and 0 in eight iterations (10 min 45 s).
In run 59, with cells under the trunk, it stood at 10 to 16 after 53.

The first build's layer check found three shapes below M6 outside the 1 um window around the pins:
an M2 wire of 1.5 um joining the A pins of ``htree_tap_3`` and ``htree_face_3``, two abutting
buffers at the north-west end of the west leg whose pins stand 1.7 um apart, and an M5 step of
0.2 um between two M6 tracks of the crossbar, 1.2 um from ``htree_west``'s A pin and over that
buffer. Both lie over the tree's own cells, where the via stacks come down. The check now measures
its window from the outline of each tree cell that the net joins (a slice's pin and the port stay
as before), and was seen to fail again on run 32's database: 49 shapes, the trunk's 110.2 um on M5
and the tap nets on M2 to M4.

Sign-off of this layout (stopped once the failures below were known):

::

  FAIL  macros       6 of 7 items passed
        fail lef/message_slice: 11 differences from the LEF that the layout was made with: the
        obstructions on LVTN, the obstructions on LVTP, the obstructions on RVTN, ...
  FAIL  slack        33 of 36 items passed
        fail hold/shift/SS: -0.036275 ns (at least 0), scan_in[32] to
        u_ring_node.answer_data[16]$_SDFF_PP0_/SI; 2 of 7336 endpoints miss
        fail hold/shift/FF: -0.028087 ns (at least 0), ...
  PASS  electrical   13 of 13 items passed
  PASS  rebuilt      7 of 7 items passed

* macros: the top was floorplanned on the placed slice's abstract, whose obstructions end at
  102.6 um; the routed slice's LEF, which sign-off and integration read, ends them at 102.665 um.
  Fix (commit 32145f2): the top's floorplan reads the routed slice's views once they
  exist, and follows their content.
* slack: the chain heads of the spine's ring node sit behind a clock gate, which OpenSTA leaves
  unclocked in the shift mode, as in the slice (run 57); the top's flow had no shift-mode repair
  at all. Fix (commit 9702ec6): the slice's shift-mode hold ECO runs on the routed top too.

==================================  ==================  ==================
Figure (SS unless marked)           run 59 (GR)         run 62 (final)
==================================  ==================  ==================
router markers                      10, stopped         0
setup                               +47.8 ps            +97.2 ps
hold at FF, functional              -4.0 ps             +1.4 ps
taps                                154.9-155.8 ps      157.8-159.5 ps
tap spread SS / FF                  0.9 / 0.7 ps        1.7 / 1.3 ps
flat skew SS / FF                   80.6 / 38.1 ps      80.6 / 38.2 ps
hold buffers                        3.07%               3.22%
H-tree wire below M6 off its pins   not routed          0 shapes
==================================  ==================  ==================

==================================  ==========
Stage                               Wall time
==================================  ==========
floorplan to detailed placement     4 min
H-tree, hold, global route          5 min
detailed route                      14 min
ECO, final, GDS                     2 min
==================================  ==========
