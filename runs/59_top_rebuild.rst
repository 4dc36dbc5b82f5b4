Run 59: the top rebuilt from a clean checkout
=============================================

Checkout: the clean clone of run 53, ``make top-place`` at commit 344318e and ``make top-backend``
at commit dfb046c, on the routed slice's views of run 53; eight threads a stage.

The top was synthesized again (the hook of run 50 changes nothing there), placed with a buffer
beside each port (285, of which 37 on inputs under case analysis) and a tree on ``scan_en``, and
took the H-tree of run 54. ``make top-htree-repeat`` built the tree a second time from the same
placed database and gave the same 751 cells at the same places and the same figures.

::

  placed: worst slack 157.5 ps, total negative slack 0.0 ps
  top-htree-repeat: both builds place the same 751 tree cells at the same places
  hold: round 1, 0 endpoints short
  global_route: slow tap arrivals u_slice0 154.9, u_slice1 154.9, u_slice2 155.5, u_slice3 155.8 ps, spread 0.9 ps
  global_route: slow flat skew 80.6 ps, from 365.2 to 445.8 ps
  global_route: fast hold worst slack -4.0 ps, total negative slack -10.2 ps
  [INFO DRT-0199]   Number of violations = 11.     (49th iteration)
      Completing 100% with 10 violations.            (53rd iteration, stopped)

=========================================  ==================  ==================
Figure (SS unless marked)                  run 32 and 44       run 59
=========================================  ==================  ==================
placed cells, before the tree              14,063              14,579
taps                                       328.3-333.4 ps      154.9-155.8 ps (GR)
tap spread SS / FF                         5.1 / 4.3 ps        0.9 / 0.7 ps (GR, tree)
latest slice register                      644.0 ps            443.4 ps (GR, with run 58's 287.6 ps)
flat skew SS / FF                          55.9 / 37.4 ps      80.6 / 38.1 ps (GR, tree)
setup                                      +74.8 ps            +47.8 ps (GR)
hold at FF                                 -2.4 ps (final)     -4.0 ps (GR, before the ECO)
hold buffers                               3.84%               3.07%
router markers                             0                   10 at iteration 53, stopped
=========================================  ==================  ==================

==================================  ==========
Stage                               Wall time
==================================  ==========
synthesis                           1 min 0 s
floorplan to detailed placement     4 min 20 s
H-tree                              1 min 34 s
hold repair                         1 min 27 s
global route                        4 min 58 s
detailed route                      118 min, stopped at the 53rd iteration
==================================  ==========

The detailed router went from 8,931 markers to 11 (10 M2 shorts, one M3 short) by its 49th
iteration and then moved between 10 and 28 without converging, near the blockages that keep the
H-tree on M6 and M7, so it was stopped at its 53rd iteration with 10. The release build ended there, so the top has no final database in this
build: the ECO, the final stage with its layer report, the views, the hand-off set, the top's
whole sign-off run and the flat checks did not run on the rebuilt design. The blockages' margin
around the pins (1 um) and the narrow M3 band along the trunk are the first suspects.
