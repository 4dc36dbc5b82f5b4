source [file dirname [info script]]/libraries.tcl
open_stage 04_global_place

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
estimate_parasitics -placement

# electrical repair, then setup repair on the slow corner with the clock still ideal
# The resizer leaves a net that case analysis holds constant alone, so scan_en (4,700 loads) and
# test_mode get their buffer trees with the functional mode's case analysis lifted for the first
# repair; left alone, scan_en kept a 47 ns slew into every scan flop and the register files' enables.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design -slew_margin 20 -cap_margin 20 -max_utilization $repair_utilization
set_case_analysis 0 $test_controls
source [file dirname [info script]]/port_buffers.tcl
estimate_parasitics -placement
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
