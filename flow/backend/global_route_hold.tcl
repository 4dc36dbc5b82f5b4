source [file dirname [info script]]/../common/libraries.tcl
source [file dirname [info script]]/reports.tcl
set ::clock_tree_built 1
read_db $::env(FLOW_RESULTS)/07_global_route_setup.odb
prepare_timing $level_dir/shift.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# hold in the shift mode on the global routes, timed as the routed hold ECO times it
# The tree stage repairs hold on placement estimates, and 77 endpoints came under 10 ps on the
# global routes of its database, the worst at 0.4 ps. The session has the fast corner alone and the
# case analysis on scan_en lifted, as in the hold ECO, and only the nets that repair and
# legalization change are routed again.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage_timing global_route_shift_before

set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
unset_dont_use $hold_cells
global_route -start_incremental
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 5 -max_utilization $repair_utilization \
  -max_passes 10 -max_iterations 2000
set_dont_use $hold_cells
set_placement_padding -global -left 0 -right 0
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_hold.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage_timing global_route_shift

global_connect
write_db $::env(FLOW_RESULTS)/07_global_route.odb
report_hold_buffers
