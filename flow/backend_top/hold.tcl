source [file dirname [info script]]/../common/libraries.tcl
source [file dirname [info script]]/../backend/reports.tcl
source [file dirname [info script]]/tree.tcl
set ::clock_tree_built 1
open_stage 06_htree
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_layers
set_wire_rc -clock -layer M6
estimate_parasitics -placement
report_stage_timing htree_reloaded

# Functional and shift modes hold scan_en and test_mode by case analysis, so placement left their nets
# unbuffered (scan_en drove 3,448 pins with a 128 ns slew). They are repaired as plain nets, and then
# held again.
set held [get_ports {scan_en test_mode}]
unset_case_analysis $held
repair_design -slew_margin 20 -cap_margin 20 -max_utilization $repair_utilization
set_case_analysis 0 $held

# one tie cell a load: a shared TIELO drove 39 buffers over 324 um at a 550 ps slew (run 32)
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# setup first, then hold; the platform bars every *xp* cell, the kit's hold delay cells among them,
# so they are freed for hold repair alone. At FF about 1,900 scan inputs lie within 10 ps of their
# hold limit, and a 10 ps margin spent the whole buffer budget (run 30).
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization $repair_utilization
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 10 -max_utilization $repair_utilization \
  -max_passes 10 -max_iterations 2000

# Repair stops (RSZ-0064) with the header inputs about 20 ps short, one delay cell in front of each
# register. Each endpoint still short gets one more delay cell by hand, and repair runs again.
for {set round 1} {$round <= 3} {incr round} {
  set short [lmap path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {$path pin}]
  puts "hold: round $round, [llength $short] endpoints short"
  if {![llength $short]} break
  set index 0
  foreach pin $short {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [list $pin] -buffer_name hold_patch_${round}_[incr index]
  }
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 10 -max_utilization $repair_utilization \
    -max_passes 10 -max_iterations 2000
}
set_dont_use $hold_cells

set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
global_connect
write_db $::env(FLOW_RESULTS)/07_hold_func.odb

estimate_parasitics -placement
report_stage_timing hold
report_clock_tree hold
report_hold_buffers
