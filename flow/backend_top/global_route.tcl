source [file dirname [info script]]/../common/libraries.tcl
source [file dirname [info script]]/../backend/reports.tcl
source [file dirname [info script]]/tree.tcl
set ::clock_tree_built 1
open_stage 07_hold

# signals on M2 to M7; the clock's inner nets, the H-tree among them, on M6 and M7 alone. The router
# takes a clock net with no register clock pin as inner, so the leaf nets stay on the signal layers.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
block_tree_corridors

pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage_timing global_route

# hold again on the routed estimate; only the nets that repair and legalisation change are rerouted
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
unset_dont_use $hold_cells
global_route -start_incremental
repair_timing -hold -hold_margin $route_hold_margin -setup_margin 0 -max_buffer_percent 5 -max_utilization $repair_utilization \
  -max_passes 10 -max_iterations 500
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

estimate_parasitics -global_routing
report_stage_timing global_route_repaired
report_clock_tree global_route
report_tree_arrivals global_route [slice_clock_latency] \
  [lmap net [[ord::get_db_block] getNets] {expr {[regexp {^clknet_htree_face\d_(direct|gated)$} [$net getName]] ? [$net getName] : [continue]}}]

global_connect
write_db $::env(FLOW_RESULTS)/08_global_route.odb
report_hold_buffers
