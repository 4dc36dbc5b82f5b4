source [file dirname [info script]]/../common/libraries.tcl
source [file dirname [info script]]/reports.tcl
set ::clock_tree_built 1
read_db $::env(FLOW_RESULTS)/06_cts_func.odb
prepare_timing $level_dir/shift.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# hold, shift mode
# The functional mode holds scan_en low, so the chains' own paths from each QN to the next SI
# get their hold repair here; those pins are idle in the functional mode. OpenSTA passes no rising
# edge through a clock gate whose SE is held at 1, so the case analysis on scan_en is lifted, as in
# the routed hold ECO: otherwise the registers behind the 40 gates go untimed here (74 endpoints
# under 10 ps on run 73's global routes, the worst at -33.7 ps). The session has the fast corner
# alone, as the hold ECO and sign-off.
unset_case_analysis [get_ports scan_en]
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 10 -max_utilization 75 -max_passes 10 -max_iterations 5000
set_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
report_stage_timing cts_shift

set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
global_connect
write_db $::env(FLOW_RESULTS)/06_cts.odb
report_hold_buffers
