Slice: placement and placed timing
==================================

The slice through the project's own stages: floorplan, power grid, scan swap, global placement with stitching, and detailed placement with repair.
Command: ``make slice-place`` (8 threads), 24 minutes, of which global placement took 13.

First RTL: a scan enable chain
------------------------------

At global placement the worst endpoints were the scan flops' ``SE`` pins::

    u_update_engine.s4_bitmap[82]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L) 1034.72 2034.62 -999.90 (VIOLATED)
    280.0  280.0 v input external delay
     15.4  295.4 v scan_en (in)
     39.9  335.3 v wire672/Y (BUFx12f_ASAP7_75t_R)
     ...                                      (49 buffers in series)
      1.4 2034.6 v u_update_engine.s4_bitmap[82]$_DFF_P_/SE

The timing-driven placer's ``repair_design`` mended the slew of ``scan_en`` (5,780 loads) along its Steiner tree and strung the buffers into one chain.
``repair_timing`` at detailed placement rebuilt it, at the cost of many passes, and the slice reached -169.9 ps WNS and -446 ns TNS.
The worst remaining paths ran from the update engine's slot compare (``u_update_engine.bitmap_write_slot``) through the ranked list's insertion into ``u_rank_list.entry_slot``, about 30 levels, and from ``u_update_engine.s2_match_first`` to ``s3_write_high``.
Both were reported for the RTL.

Fix: the flow sets a fanout limit of 24 before repair (not in the sign-off SDC).
A test on the same database with that limit gave ``scan_en`` a four-level tree.

Later RTL
---------

============================  =======  ==========  ===========  ==============  =====
RTL                           Cells    WNS (ps)    TNS (ns)     Utilization     SLVT
============================  =======  ==========  ===========  ==============  =====
first slice units             63,974   -169.9      -446.5       60%             18.9%
second                        56,538   -56.7       -75.1        59%             15.9%
third                         56,930   +18.4       0.0          58%             17.8%
============================  =======  ==========  ===========  ==============  =====

Cells and utilization are after detailed placement, with taps.
Timing is at SS with ideal clocks, placement parasitics and 5% derates, so it leaves out the clock tree and rests on the register file's typical view.
On the third RTL, ``make ci-flow``'s checks passed in both modes, and the floorplan check passed on the global and the detailed placement (utilization 0.581 and 0.582, 8 chains, 6,105 scan flops).
``signoff run signoff/message_slice.toml --early`` on the placed database passed lock, placement, constrained and sdc, and failed exceptions on two case-analysis lines of the shift SDC that had no reason beside them, which were then given one.
Hold and routing were not run.
