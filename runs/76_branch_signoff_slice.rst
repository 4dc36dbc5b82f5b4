Run 76: a make signoff of this branch, the slice to its final stage and views
=============================================================================

Checkout: a clean clone of commit fbd7db8 (the spine's RTL change, the tree by quarter, the spare
cells and the slice's stages before routing), ``make signoff NUM_CORES=8 SIGNOFF_CORES=4``, started at
08:58. Eight threads a stage, with other runs beside it for most of the time. The run could not end
within the working session: the slice reached its final stage, GDS, views and sign-off, and the
top's H-tree stage of this commit has the crash that run 75 found (fixed in 9e7590c), so the top
gives no figure here.

The slice
---------

Stage times: synthesis to detailed placement 08:58 to 09:13, the tree 09:13 to 09:14, its repair
with area recovery 09:14 to 09:29, shift-mode hold to 09:30, global route with its two repairs 09:30
to 09:35, detailed route 09:35 to 10:47 (72 minutes, 0 violations), the routed ECO's extraction and
threshold swaps to 10:49, the hold ECO to 11:29 (40 minutes, most of it the router's pass over the
whole slice), the final stage, GDS and views to 11:32. The slice's back end took 2 h 34 min, against
3 h 33 min in run 73 (23:43 to 03:16).

Area recovery in the tree stage::

  area_recovery: 369 cells to a smaller size, 16.3 um2 saved
  area_recovery: 248 cells to a smaller size, 45.3 um2 saved

==============================================  ==============  ==============
Figure (SS setup, FF hold)                      Run 73          Run 76
==============================================  ==============  ==============
setup after the tree stage's repair             +22.2 ps        +21.6 ps
setup at global route, before its repair        -26.2 ps        -3.6 ps
setup at global route, after its repair         none            +25.8 ps
setup, extracted, before the routed ECO         -18.6 ps        +21.4 ps
setup after the routed ECO's threshold swaps    +3.9 ps         +21.4 ps (no swap needed)
hold, extracted, before the hold ECO            +5.2 ps         +5.8 ps
shift endpoints under 10 ps, routed hold ECO    91 (-33.7 ps)   67 (+5.8 ps)
detailed route                                  82 min          72 min
cells and area before the hold ECO              5,470.8 um2     5,458.0 um2, spares included
utilization before the hold ECO                 57.04%          56.92%
final stage: setup SS, hold FF                  +5.4, +9.8 ps   +22.0, +8.1 ps
final: cells, area, utilization                 56.87%          42,328 cells, 5,461.9 um2, 56.96%
hold buffers, SLVT share (``check-shares``)     1.80%, 10.99%   1.97%, 10.87%
==============================================  ==============  ==============

Run 73's final-stage figures are its sign-off's. The slice's views have the same LEF abstract as
release 1.2, byte for byte.

The global route's setup is 4.4 ps from the extracted route's, against 7.6 ps in run 73, and the
routed ECO has nothing to swap. Of the 67 endpoints that the hold ECO mends, 57 are scan inputs and
3 data pins, and none is short of zero. The routed area stage and its second detailed route are gone,
which took 51 minutes in run 73.

The final utilization, 56.96%, is 0.04 points under the specification's 57%: area recovery saved
61.6 um2, against the 20.06 um2 of spares, the 88 hold buffers (9.0 um2) of the global route's
shift-mode repair, the tree stage's repair and the hold ECO's 67 delay cells. It passes with little
margin.

Sign-off
--------

The slice's sign-off (11:32 to 11:54, four cores) passed 22 checks, among them placement, grid,
structure, equiv, rtl, crossings, routing, lvs, drc (0 violations), slack, clocks, electrical and
goals, and failed on these::

  ERROR bench        0 of 1 items passed, 131 s
          error run: the bench does not build: %Error-MODMISSING: rtl/revision_id.sv:13:16: Cannot find file containing module: 'TIEHIx1_ASAP7_75t_L'
  FAIL  rebuilt      1 of 7 items passed, 1 s
  FAIL  record       13 of 14 items passed, 0 s
          fail measured: 4 recorded figures were not measured: bench_credit_rate, bench_header_rate, bench_nack_latency, power_mw

At fbd7db8 the slice's bench files did not yet list ``rtl/revision_id.sv``, so the bench, and with
it coverage, mutants, gatesim, power and the IR drop that reads its activity, did not build (fixed in
a later commit of this branch). ``rebuilt`` fails because the committed views are
release 1.2's, and ``record`` only on the figures that the bench would have given: every measured
figure lies within 2% of ``runs/signoff.csv``. Sign-off reads setup +22.0 ps at SS and hold +9.9 ps
at FF in both modes, utilization 56.96%, 42,328 placed cells and 5,461.9 um2.

Not run
-------

The top, the project's own checks and the hand-off check, which a whole run of a later commit has
to give.
