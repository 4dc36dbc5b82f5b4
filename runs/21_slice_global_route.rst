Run 21: slice global route
==========================

Database: ``06_cts.odb`` of run 20 (hold repaired with ``-setup_margin 0``).
Stage: ``flow/backend/global_route.tcl``, M2 to M5, a layer adjustment of 0.25, 5 threads.

Routing
-------

Pin access took 8 min 46 s (35,119 groups, no pin without an access point), and global routing 5 min 2 s.
The first pass overflowed, and the router's extra iterations removed it before the end:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              349537        238738           68.30%             0 /  0 /  0
  M3              449488        295401           65.72%             0 /  0 /  0
  M4              358494        203024           56.63%             0 /  0 /  0
  M5              322867        103476           32.05%             0 /  0 /  0
  Total          1480386        840639           56.79%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 616111 um
  [INFO GRT-0014] Routed nets: 58896

Timing
------

=======================  ==========================  ==========================
Slack (ps)               after hold repair (run 20)  global-route parasitics
=======================  ==========================  ==========================
SS setup worst / total   -68.2 / -2402.0             -138.8 / -155754.3
SS hold worst / total    4.2 / 0                     4.6 / 0
FF setup worst           292.6                       233.1
FF hold worst / total    -16.9 / -486.8              -17.0 / -532.0
=======================  ==========================  ==========================

Hold buffers: 913 cells, 93.0 um2, 1.19% of the cell area of 7,790.3 um2. Clock buffers: 716.

Setup lost 70 ps between the placement estimate and the routed wires. The worst endpoints are the clock
gates' enables in ``u_slot_flags`` (clocked about 160 ps ahead of the registers that drive them) and
the ranked list's and update engine's registers. No setup repair was run at this stage, because one
move costs a full timing update (run 20), so the figures above go into detailed routing unrepaired.
The fast-corner hold misses are the header inputs' first registers in ``u_intake`` against the port's
minimum delay of -20 ps, where hold repair stopped adding delay.
