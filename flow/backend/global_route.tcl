source [file dirname [info script]]/../common/libraries.tcl
source [file dirname [info script]]/reports.tcl
set ::clock_tree_built 1
open_stage 06_cts

# routing resources: M2 to M5, M5 shared with the supply straps
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage_timing global_route

# repair on global-route parasitics, rerouting only the nets that it touched
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 75
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 10 -setup_margin 5 -max_buffer_percent 10 -max_utilization 75
set_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

global_connect
write_db $::env(FLOW_RESULTS)/07_global_route.odb

estimate_parasitics -global_routing
report_stage_timing global_route_repaired
report_hold_buffers
