Run 22: slice detailed route (stopped)
======================================

Database: ``07_global_route.odb`` of run 21. Stage: ``flow/backend/detail_route.tcl``, 5 threads.

The first attempt stopped at once:

::

  [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The layer options were removed, since ``set_routing_layers`` already sets M2 to M5.
The second attempt repeated pin access (about 9 minutes, as at global route) and began its first
routing iteration at 00:17:

::

    Completing 40% with 11541 violations.
    elapsed time = 00:15:47, memory = 13221.66 (MB).
    Completing 60% with 22630 violations.
    elapsed time = 00:24:21, memory = 14627.44 (MB).
    Completing 70% with 22630 violations.
    elapsed time = 00:30:17, memory = 15193.43 (MB).

The run was stopped at 00:49, 70% through that iteration, so no routed database, fill, antenna check, GDS, SPEF or
views were written. The violation counts are the router's first pass and say nothing yet about the
result. At this rate the first iteration takes about 40 minutes, and the slice's whole back end
(tree, hold repair, pin access twice, global and detailed routing) needs well over two hours on
5 threads.
