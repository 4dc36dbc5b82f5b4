Top: placement with the RANK_DEPTH 16 slice
===========================================

``make slice-abstract top-place``: the abstract of run 05's slice (LEF and one timing model each for the slow, typical and fast corner), then the top from its floorplan to detailed placement.
Time: 4 min 27 s at 8 threads.

Figures::

    outline: slices 103.680 x 108.000 um, die 238.464 x 226.260 um, channel 10.032 um
    placed: 14213 cells, 2259.1 um2, LVT 4523, RVT 8122, SLVT 1568 (11.0%)
    placed: worst slack -315.5 ps, total negative slack -1261.4 ps
    check_floorplan: clownfish_gs passes (utilization 0.873, 4 macros, 4 chains, 3361 scan flops)

Eight endpoints fail, all at the slices' ``scan_en`` pins::

    u_slice3/scan_en (message_slice)      432.57  748.10 -315.53 (VIOLATED)    clk
    u_slice3/scan_en (message_slice)      675.49  748.10  -72.61 (VIOLATED)    path delay, to ring_clk flops

The slice's model asks for ``scan_en`` 653 ps before the edge, which is the slice's own distribution of the signal to its 4,729 scan flops after its 280 ps budget, while the top's port budget of 560 ps and the spine's buffers deliver it 748 ps after the edge.
The worst spine ``SE`` pin has 5.4 ps, and every functional path on ``clk`` lies outside the 200 worst endpoints, above 23 ps.

The fault is in the budgets of ``scan_en`` across the levels, not in the placement, and is listed in this work's report for a decision.
Timing is at SS with ideal clocks and placement parasitics, on the slice's placed abstract and the register file's typical view (estimates).
Hold was not run.
