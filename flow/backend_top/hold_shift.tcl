source [file dirname [info script]]/../common/libraries.tcl
source [file dirname [info script]]/../backend/reports.tcl
source [file dirname [info script]]/tree.tcl
set ::clock_tree_built 1
read_db $::env(FLOW_RESULTS)/07_hold_func.odb
prepare_timing $level_dir/shift.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_layers
set_wire_rc -clock -layer M6
estimate_parasitics -placement

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so the shift mode's case
# analysis on scan_en would leave every register behind the spine's gates untimed here, chain heads
# among them, while sign-off times them. It is lifted, as in the hold ECO on the routed database,
# which also times the D paths as in the functional mode. The functional session has repaired those
# to the same margin, so this one mends the paths that only the shift mode has: the scan inputs to
# their chain heads (scan_in[32] 36.3 ps short at SS in run 62).
unset_case_analysis [get_ports scan_en]

proc shift_hold_counts {stage} {
  foreach corner {slow fast} {
    set short 0
    set failing 0
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 10] {
      incr short
      if {[get_property $path slack] < 0} { incr failing }
    }
    puts [format "%s: %s shift mode, %d endpoints under 10 ps of hold slack, %d under 0 ps, worst %.1f ps" $stage $corner \
      $short $failing [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}]]
  }
}
shift_hold_counts hold_shift_before

set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 10 -max_utilization $repair_utilization \
  -max_passes 10 -max_iterations 2000
set_dont_use $hold_cells
shift_hold_counts hold_shift_after

set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
global_connect
write_db $::env(FLOW_RESULTS)/07_hold.odb

estimate_parasitics -placement
report_stage_timing hold_shift
report_hold_buffers
