Slice: scan outputs with one driver
===================================

The scan shift check on run 05's database found every chain's output with two drivers::

    FAIL chain 4: net scan_out[4] has 2 drivers (_73751_ Y, wire4355 Y)
    FAIL chain 7: net scan_out[7] has 2 drivers (_73754_ Y, u_ring_node.out_data[43]$_DFFE_PN_ QN)
    scan shift: FAIL, 8 findings, no chain to simulate

The RTL ties each ``scan_out`` bit low, and synthesis put a buffer between the tie cell and the port.
The stitcher moved the port to the chain's last ``QN`` but kept the buffer, whose output net still carried the port's name, so the written netlist drove the port twice.
The stitcher now removes a scan output's old driver cone once it has no load, before the tie cells are swept.

``make slice-place`` (4 threads) reran global and detailed placement with the fixed stitcher: 9 min 46 s.

Figures::

    scan: chain 0 on clk holds 661 flops        (chains 1 to 6: 660 or 661)
    scan: chain 7 on ring_clk holds 106 flops
    placed: 37975 cells, 4999.4 um2, LVT 7901, RVT 23663, SLVT 6411 (16.9%)
    placed: worst slack 38.0 ps, total negative slack 0.0 ps

``make check-scan`` on the new database then passed::

    pass chain 7: 106 flops on ring_clk, not inverting, 200 pattern bits seen
    scan shift: PASS, 8 chains

Timing is at SS with ideal clocks and placement parasitics, on the register file's typical view (estimates).
The top's scan chains have not been shifted yet.
