source [file dirname [info script]]/../common/libraries.tcl
source [file dirname [info script]]/reports.tcl
set ::clock_tree_built 1
open_stage 06_cts

# routing resources: M2 to M5, M5 shared with the supply straps
# At a flat 0.25 the router filled M2 and M3 and left M4 and M5 three quarters empty, and the
# detailed route needed 1 h 20 min to clear the lower layers; these adjustments move wires up.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M5 0.2

pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage_timing global_route_before

# setup repair on the global routes
# The placement estimates miss the detours and vias of the routed wires, so the tree stage's
# repair sees the same-slot loop some 40 ps better than extraction does (run 73). The global
# routes come within a few ps of extraction on the worst paths, so setup is repaired here again,
# and the cells that repair moves or adds are legalized and routed again.
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin -max_passes 20 -max_utilization $repair_utilization
set_placement_padding -global -left 0 -right 0
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage_timing global_route

global_connect
write_db $::env(FLOW_RESULTS)/07_global_route_setup.odb
report_hold_buffers
