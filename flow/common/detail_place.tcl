source [file dirname [info script]]/libraries.tcl
open_stage 04_global_place

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
source [file dirname [info script]]/port_buffers.tcl
estimate_parasitics -placement

# electrical repair, then setup repair on the slow corner with the clock still ideal
repair_design -slew_margin 20 -cap_margin 20 -max_utilization $repair_utilization
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_utilization $repair_utilization

set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $::env(FLOW_RESULTS)/05_detail_place.odb

estimate_parasitics -placement
source [file dirname [info script]]/report_placed.tcl
