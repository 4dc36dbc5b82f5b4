Run 65: the slice's core widened to the outline for utilization (first attempt, not taken in)
==============================================================================================

Checkout: a clean clone of commit 43ed160 with one change to the slice's floorplan on a branch of its
own (below), built by the targets of ``make signoff`` in order, eight threads a stage, with the
slice's text views committed before the slice's sign-off run compared them. It ran beside run 64 on
the same machine, 16:55 to 20:06.

Cause
-----

``check-shares`` read the slice's utilization at 58.50% after routing against 56% within a point
(runs 60 and 63). The floorplan sized the core from the synthesized cell area, 5,103.5 um2 with the
flops counted as their scan twins, and the routed slice holds 5,443 um2 of cells and taps, 6.6%
more: the clock tree, 302 port buffers, 502 buffers on the test controls, repair, 999 hold buffers
and the taps. The outline cannot grow, since the die-area goal holds it at 11,200 um2 (103.68 x 108
um is 11,197 um2), and 4.0% of that outline lay in a 1.08 um ring around the core that holds no cell.

Change
------

* The core reaches the west and east edges of the outline and keeps one row (0.27 um) from the north
  and south edges (``core_margin_x`` 0, ``core_margin_y`` 0.27 in the slice's settings). With no
  margin at all the grid stage stopped (``PSM-0069``): the outer M1 rails lay half outside the
  outline and lost their vias (``PDN-0195``), leaving the first and last rows' taps unconnected.
* The floorplan sizes the core for the synthesized area grown by 6% (``area_growth`` 1.06) and rounds
  the width to the nearest multiple of 1.728 um rather than up, so that the outline stays 103.68 x
  108 um.
* The M5 straps keep their places on the outline (offset 1.62 um less the x margin, from the core).
* The CI floorplan check grows the placed cells by the same share before it compares utilization.

Results
-------

::

  outline: 39731 cells, 4729 flops, cell area 5103.5 um2, macros 842.7 um2, die 103.680 x 108.000 um
  placed: worst slack 62.6 ps, total negative slack 0.0 ps
  global_route: slow setup worst slack -28.7 ps, total negative slack -383.4 ps
  eco: round 1, 88 cells on failing paths, 31 to SLVT
  hold_eco: 63 endpoints under 10 ps
  final: slow setup worst slack 14.1 ps, total negative slack 0.0 ps
  final: fast hold worst slack 9.8 ps, total negative slack 0.0 ps
  pass message_slice utilization           56.31 % (within 1.00 of 56.00 %)
  SIGNOFF PASS message_slice: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
  final: clknet_htree_centre 23.9 um, M2 0.7, M3 0.1, M4 0.6, M5 0.4, M6 21.7, M7 0.4; 0.2 um below M6 away from the pins
  final: 2 shapes of the H below M6 away from its pins
  final:   clknet_htree_centre M5 (120.757 113.077 120.803 113.131)
  final:   clknet_htree_centre M5 (120.768 112.900 120.792 113.116)

========================================  ===================  ===================
Figure (slice, sign-off unless marked)    run 64 (release)     run 65
========================================  ===================  ===================
core                                      101.52 x 105.84 um   103.68 x 107.46 um
core area                                 10,744.9 um2         11,141.5 um2
utilization (cells, taps, macros)         58.50%               56.31%
placed setup (flow, SS)                   +64.4 ps             +62.6 ps
setup at global route (flow, SS)          -27.7 ps             -28.7 ps
threshold swaps after routing             25                   31
hold ECO delay cells                      74                   63
setup, SS                                 +4.7 ps              +14.1 ps
hold, FF                                  +9.4 ps              +9.8 ps
placed cells after routing, cell area     41,022, 5,402.8 um2  40,855, 5,390.4 um2
hold buffers, SLVT cells                  1.83%, 15.28%        1.79%, 15.38%
clock latency at SS (mean), skew          275.5 ps, 25.7 ps    278.7 ps, 37.6 ps
static IR drop                            0.33%                0.15%
power at the workload                     26.71 mW             26.86 mW
verdict                                   PASS                 PASS
========================================  ===================  ===================

The slice met its utilization target and signed off, with more setup slack than before. The top,
built on the new slice's views, reached its final stage and failed the H-tree's layer rule there,
so the change was not taken into the release and stays on its branch.

The two shapes are one jog of 0.22 um on M5, 1.1 um east of the centre buffer's outline, where the
rule allows 1.0 um for the via stacks at the pins. The centre's output reaches M6 on the track at
y = 113.10 um, and the crossbar's east half runs to the east buffer on the track at y = 112.91 um; the
router changed tracks through M5 at x = 120.78 um. On the west half it changed tracks through M7 at
x = 116.30 um, which the rule allows. Runs 63 and 64, on the slice's old views, routed the same tree
with no such jog. The top's placement differs with the slice's new timing views, and the router's
choice of track at each end of the crossbar with it, so the jog follows from the crossbar's halves
and the centre's stack landing on different M6 tracks, not from the slice's new core.

A fix at that cause puts the crossbar on one M6 track from end to end, so that no track change is
needed (a pre-routed crossbar, or the three buffers' pins led to one track), rather than a wider
window in the rule. M5 cannot be blocked along the crossbar: that would wall off every vertical M5
wire across the spine at the H's centre, since M4 is already blocked there.

The top's other figures at its final stage (flow, on the new slice): setup +41.9 ps SS, hold +2.5 ps
FF, tap spread 1.5 ps SS, insertion at the slices' latest register 447.9 ps SS, hold buffers 3.44%.

==================================  ==========
Stage                               Wall time
==================================  ==========
slice, synthesis to final views     2 h 15 min (beside run 64)
slice sign-off, top to routing      38 min (beside each other)
top final stage                     1 min, failed
==================================  ==========
