Slice: the CI flow at RANK_DEPTH 16
===================================

``make ci-flow`` on the slice RTL with ``RANK_DEPTH`` at 16, the first run with global placement in timing-driven mode alone and with the flow's fanout limit.
It ran synthesis, floorplan, grid, scan swap and global placement with stitching, then the CI checks in both modes and the floorplan check.
Time: 10 min 14 s at 8 threads, of which synthesis took about 5 minutes.

Figures::

    outline: 39870 cells, 4729 flops, cell area 5117.6 um2, macros 842.7 um2, die 103.680 x 108.000 um
    scan: chain 0 on clk holds 661 flops   (chains 1 to 6: 660 or 661)
    scan: chain 7 on ring_clk holds 106 flops
    ci checks: constraints, macros and supplies pass          (func, then shift)
    check_floorplan: message_slice passes (utilization 0.547, 3 macros, 8 chains, 4729 scan flops)

At synthesis 9,369 cells (23.5%) are SLVT.
The run is about 10 minutes, at the upper end of the CI's share, and synthesis is half of it.

The checks were seen to fail on bad inputs on the same database:
``make ci-checks-fail`` reads an SDC with a misspelt header pattern (``tests/cases/func_unconstrained.sdc``) and ends with ``ci checks: 144 failures``, starting with ``[WARNING STA-0366] port 'hdr_valid_typo' not found`` and 71 inputs without a delay.
``make check-floorplan-fails`` turns the state macro to MX and moves ``clk`` to the north edge, and the floorplan check reports those four failures.
