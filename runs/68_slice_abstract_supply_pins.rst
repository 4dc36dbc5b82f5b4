Run 68: the slice abstract's supply pins on M5 alone, and the top rebuilt on it (release 1.1)
=============================================================================================

Checkout: run 67's clone and build, fast-forwarded to commit 5c91527, which changes the views stage
(``flow/backend/views.tcl``) and commits the slice LEF that it writes. The steps of ``make signoff``
then ran in order on that build, eight threads a stage, 02:30 to 04:04 (1 h 34 min): ``make slice-backend``
(which redid only the slice's views), ``make handoff-slice-files``, the slice's whole run
(``--record``) beside ``make top-backend`` (which redid the top from its floorplan, since the
slice's LEF is one of its inputs), ``make top-views handoff-top-files``, then the top's text views
committed (commit 22ff388), and the top's whole run (``--record``) beside the top's release run,
``make top-htree-repeat``, ``make check-signoff`` and ``make check-handoff``. The slice's release
run followed its whole run.

Cause and change
----------------

In run 67 ``check-handoff`` failed on the slice's abstract: its VDD and VSS pins had shapes on M1 and
M2, 418 and 424 of them, the 18 nm ends of the rails at the outline's west and east edges. pdngen
puts every supply shape that touches the outline into the supply pin, whatever ``-pins`` names, and
until run 65 the core stood 1.08 um inside the outline, so no rail reached it. The views stage now
keeps only the supply pin layer's shapes in the supply pins before it writes the abstract; the
rails' ends stay in the layout and lie under the abstract's M1 and M2 obstructions, which cover the
whole slice. The layout, the netlists, the parasitics and the timing views are as they were.

::

  views: supply pin VDD: 144 shapes on M5 kept, 418 below it left out
  views: supply pin VSS: 144 shapes on M5 kept, 424 below it left out

Against release 1.0's abstract, the new one differs only in one more M5 strap at the east edge for
each supply and in obstructions that reach the east edge.

Results
-------

::

  SIGNOFF PASS message_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS message_slice: 30 passed; not applicable: frozen, antenna, levels, faults   (--release)
  [INFO DRT-0199]   Number of violations = 0.      (top, 7th iteration)
  final: 0 shapes of the H below M6 away from its pins
  final: slow setup worst slack 28.7 ps, total negative slack 0.0 ps
  final: fast hold worst slack 3.0 ps, total negative slack 0.0 ps
  top-htree-repeat: both builds place the same 750 tree cells at the same places
  SIGNOFF PASS clownfish_gs: 30 passed; not applicable: frozen, antenna, faults, record
  SIGNOFF PASS clownfish_gs: 31 passed; not applicable: frozen, antenna, faults            (--release)
  pass check-scan, pass check-scan-top, pass check-reset-x, pass check-flat-timing,
  pass check-clock-targets, pass check-shares
  pass message_slice utilization           56.31 % (within 1.00 of 56.00 %)
  HANDOFF CHECK PASS: 19 of 19 passed

The slice's views other than its LEF, and its whole and release runs, gave run 67's results to the
last digit: its layout did not change. The top, floorplanned, placed and routed again on the new abstract,
moved by a few picoseconds: its taps arrive 2.4 ps later at SS, and its setup slack is 11.6 ps
less, both well inside their limits. The release run compared every recorded figure with the whole run's and found
all 18 within 2%.

=========================================  ===================  ===================
Figure (top, sign-off unless marked)       run 67               run 68
=========================================  ===================  ===================
setup SS / hold FF                         +40.3 / +3.0 ps      +28.7 / +3.0 ps
shift hold SS / FF                         +18.1 / +3.0 ps      +3.6 / +3.0 ps
clock latency, skew, port skew             396.3, 35.3, 14.7    398.9, 35.0, 14.9 ps
taps at SS (final stage)                   159.1 to 160.6 ps    161.7 to 163.0 ps
flat insertion, skew, tap spread (SS)      444.0, 42.4, 1.4 ps  446.5, 42.3, 1.3 ps
flat setup SS / hold FF (both modes)       +20.7 / +3.0 ps      +20.7 / +3.0 ps
hold buffers, SLVT (top)                   3.59%, 9.95%         3.58%, 9.95%
placed cells (spine), cell area            16,288, 2,530.7 um2  16,286, 2,530.5 um2
IR drop, power                             1.92%, 109.55 mW     1.92%, 109.55 mW
DRC (kit deck)                             0                    0
check-handoff                              18 of 19             19 of 19
=========================================  ===================  ===================

==================================  ========================================
Step                                Wall time
==================================  ========================================
slice views                         2 min
slice hand-off part                 3 min
slice sign-off, top back end        27 min and 29 min, side by side
top views, top hand-off part        2 min
top sign-off (four cores)           57 min, beside the top's release run (57 min), ``make top-htree-repeat`` (1 min),
                                    ``make check-signoff`` (12 min) and ``make check-handoff`` (2 min)
whole                               1 h 34 min
==================================  ========================================

A clean ``make signoff`` at the commit that carries this record has not been run. It would redo the
slice's stages up to its final database with inputs that have not changed since run 67, whose
results each stage then gave to the last digit (as runs 64 and 67 did against their own earlier
builds, at eight threads a stage), and then the steps that this run redid.
