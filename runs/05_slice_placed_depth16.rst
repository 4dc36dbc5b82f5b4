Slice: placed timing at RANK_DEPTH 16
=====================================

Detailed placement with repair on the global placement of run 04 (``make slice-place``).

Figures::

    placed: 37983 cells, 5000.0 um2, LVT 7909, RVT 23663, SLVT 6411 (16.9%)
    placed: worst slack 38.0 ps, total negative slack 0.0 ps
    Design area 5883 um^2 55% utilization.
    check_floorplan: message_slice passes (utilization 0.548, 3 macros, 8 chains, 4729 scan flops)

The worst path runs inside the ranked list, from ``u_rank_list.entry_key[1][188]`` to ``u_rank_list.entry_slot[0][40]``, through 17 cells: the key compare that places an inserted message and the shift of the entries behind it.
With the fanout limit ``scan_en`` gets a tree: no ``SE`` pin is among the 200 worst endpoints on ``clk``, and the worst ``SE`` pin elsewhere has 341 ps of slack.

Timing is at SS with ideal clocks and placement parasitics, on the register file's typical view, so it is an estimate that leaves out the clock tree and routing.
Hold was not run.
