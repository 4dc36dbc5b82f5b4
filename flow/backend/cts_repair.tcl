source [file dirname [info script]]/../common/libraries.tcl
source [file dirname [info script]]/reports.tcl
set ::clock_tree_built 1
open_stage 06_cts_tree
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# setup after the tree
# The clock gates sit one gate and a short subtree ahead of their registers, so their enables lose
# about 85 ps against the ideal clock; the margin covers the step from placement estimates to wires.
repair_timing -setup -setup_margin 20 -max_passes 20 -max_utilization 75
report_hold_buffers

# area recovery before hold repair, which then covers any hold path that a smaller cell shortens
# The margin covers the step from these estimates to extraction, at most 37 ps on run 73's worst
# 2,000 endpoints with the placement estimates' wire capacitance of the slice's settings.
source [file dirname [info script]]/area_recovery.tcl
set area_setup_margin 40
set area_entry_margin 60
set area_max_slew 200
set resized [recover_area $area_setup_margin $area_entry_margin $area_max_slew]
lappend resized {*}[recover_constant_trees {scan_en test_mode} $area_max_slew]
set channel [open $::env(FLOW_RESULTS)/area_recovery.txt w]
foreach row $resized { puts $channel [join $row " "] }
close $channel
report_hold_buffers

# hold, functional mode
# The platform bars every *xp* cell, the kit's hold delay cells among them. They are freed for
# hold repair alone, so that the register file inputs get their delay in few cells.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 10 -max_utilization 75 -max_passes 10 -max_iterations 5000
set_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
global_connect
write_db $::env(FLOW_RESULTS)/06_cts_func.odb

estimate_parasitics -placement
report_stage_timing cts_func
report_hold_buffers
