source [file dirname [info script]]/../common/libraries.tcl
source [file dirname [info script]]/reports.tcl
set ::clock_tree_built 1
open_stage 06_cts_tree
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Each setup move here costs a full required-time update (about 25 s at 57,000 cells), so setup is
# left to the global-route stage and only hold is repaired, in few passes.
# The platform bars every *xp* cell, the kit's hold delay cells among them. They are freed for
# hold repair alone, so that the register file inputs get their delay in few cells.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 10 -max_utilization 75 -max_passes 5 -max_iterations 700 -verbose
set_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
global_connect
write_db $::env(FLOW_RESULTS)/06_cts.odb

estimate_parasitics -placement
report_stage_timing cts
report_clock_tree cts
report_hold_buffers
