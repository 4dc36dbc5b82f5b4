Run 77: the slice's timing, area and shift-mode hold settled before routing
===========================================================================

Checkout: release 1.2 (run 73) with the slice's stage changes of this record, on copies of run 73's
slice databases (placed, tree, global route, routed and extracted). The trials ran the slice's
stages from the tree to global route with three to six threads. Nothing was routed in detail here;
run 76 routes the result.

The gap between the tree stage and routing
------------------------------------------

Run 73's worst setup slack at SS went from +22.2 ps after the tree stage's repair to -26.2 ps at
global route, -18.6 ps on the extracted route, and +3.9 ps after the routed ECO's threshold swaps
(+5.4 ps at sign-off). The worst endpoint is on the same-slot loop::

  u_update_engine.bitmap_write_data[29]$_DFF_P_/D from s2_match_first:
    tree stage +25.0 ps, global route -26.2 ps, extracted -16.5 ps

Between the tree stage and global route the clock moves by about 1 ps and the data path grows by
50.5 ps: every gate is 1 to 4 ps slower, since every net carries about 10% more capacitance on the
global routes than on the placement estimate, and long nets add wire delay (``place4577`` to
``place4575`` 7.7 ps estimated, 10.9 ps at global route, 12.4 ps extracted). Congestion is not the
cause: global route has no overflow, and M2 to M5 are used at 68%, 72%, 45% and 36%.

Over run 73's 2,000 worst endpoints the placement estimate read 33 ps better than extraction on
average (worst 78 ps), and global route 5 ps worse. Over the 100 worst endpoints global route read
0 ps from extraction on average (-19 to +34 ps). The tree stage's repair therefore stopped about
40 ps short of what routing gives. Global route itself overstates the capacitance of short nets
(1.83 times extraction below 0.5 fF, 0.99 above 8 fF).

Fixes
-----

- Once the tree is built, the placement estimate takes the kit's signal wire capacitance raised by
  20%. On run 73's trees this reads the 2,000 worst endpoints 8 ps worse than extraction on average
  (the kit's value: 33 ps better), and the tree stage's repair starts from -90.4 ps and ends at
  +20.0 ps with 49 buffers and 36 resized cells. Placement keeps the kit's value: a trial with the
  raised value during placement added 113 um2 of buffers and lost 5 ps.
- Global route repairs setup at a 20 ps margin, and a session of its own repairs shift-mode hold at
  the routed hold ECO's 10 ps margin, timed as that ECO times it (fast corner alone, case analysis
  on ``scan_en`` lifted). Both route again only the nets that repair and legalization change.
- The tree stage's shift-mode hold repair lifts the case analysis on ``scan_en`` and has the fast
  corner alone, as the routed hold ECO does, so the registers behind the 40 clock gates are timed
  before routing.
- Area recovery moves from the routed slice to the tree stage, after setup repair and before hold
  repair: a cell with 60 ps of setup slack takes the smallest size of its function and flavour that
  keeps 40 ps on its own pins and its neighbours', in rounds with the wires estimated again after
  each, and the buffer trees of ``scan_en`` and ``test_mode``, which no path times since both are
  constant in both modes, take the smallest size that keeps their loads' slew under 200 ps. The
  routed area stage and its second detailed route are gone. A cell marked do-not-touch is left
  alone.

Figures on run 73's placement (SS setup, shift-mode hold counted as the hold ECO counts it):

===============================================  =============  =================
Figure                                           Run 73         this run
===============================================  =============  =================
setup after the tree stage's repair              +22.2 ps       +20.0 ps
setup at global route, before its repair         -26.2 ps       +2.0 ps
setup at global route, after its repair          none           +21.5 ps
shift endpoints under 10 ps at global route      74 (-33.7)     3 (+9.7)
cell area at global route                        5,470.8 um2    5,414.8 um2
utilization at global route                      57.04%         56.53%
SLVT share, hold buffers                         11.0%, 1.8%    10.97%, 1.77%
===============================================  =============  =================

Area recovery resized 341 logic cells (14.0 um2) and 248 buffers of the test controls' trees
(47.7 um2, their worst load slew 157 ps). The global route's repair took 30 threshold swaps, 6 larger
cells and 3 buffers, and the shift-mode session 57 delay cells (about 6 um2).

Of run 73's 91 endpoints that its routed hold ECO mended, 25 were ``u_ring_node.skid_data[*]/D``,
functional paths from ``ring_in_data`` through a port buffer to registers behind the skid buffer's
clock gate. They are short only in the shift mode, because that mode's SDC computes ``ring_clk``'s
mean register arrival, from which the input delay counts, with ``scan_en`` held at 1, so the gated
registers drop out of the mean and the input delay comes 5.5 ps earlier at FF (74.2 ps against
79.7 ps). Lifting the case analysis times these pins with the rest.

Stage times with six threads: tree repair and area recovery 14.7 min, shift-mode hold 1.0 min,
global route and its setup repair 6.5 min, global route's hold session 0.9 min.

Not settled here
----------------

- The routed margin, which run 76 measures.
- Global route still overstates short nets, and the loop's chain of four buffers that timing-driven
  placement built behind ``s2_match_first`` (fanout about 80) remains; no region or padding was tried.
- A master swap leaves the estimated wires of the cell's nets out of the timer until they are
  estimated again. The first area recovery trial kept 181 undersized cells and ended the tree stage
  at -33.2 ps; the rounds now estimate the wires again. Release 1.2's routed area stage swapped the
  same way on its parasitics, so its trial figures may have been optimistic; its sign-off figures
  come from a fresh extraction and stand.
- The insertion delay of the ``scan_en`` tree is not timed, now as before.
- Functional hold at global route has 4 endpoints under 10 ps; the routed hold ECO covers only the
  shift mode.
