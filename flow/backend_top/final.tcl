source [file dirname [info script]]/../common/libraries.tcl
source [file dirname [info script]]/../backend/reports.tcl
source [file dirname [info script]]/tree.tcl
source [file dirname [info script]]/tree_layers.tcl
set ::clock_tree_built 1
# the metal ECO stage gives its own database
open_stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "09_route_slew"}]

fill_rows
check_placement -verbose

# database, DEF and netlist ahead of extraction, which drops the router's patches
global_connect
write_db $::env(FLOW_RESULTS)/final.odb
write_def $::env(FLOW_RESULTS)/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(FLOW_RESULTS)/final.v

# The kit has one extraction rule set, so each corner's file holds the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $::env(FLOW_RESULTS)/final_$corner.spef
  read_spef -corner $corner $::env(FLOW_RESULTS)/final_$corner.spef
}

# routed length of each net of the H by layer, and any wire of it below M6 away from its pins
set block [ord::get_db_block]
set stray [check_tree_layers final]

set tree_groups [lmap net [$block getNets] {expr {[regexp {^clknet_htree_face\d_(direct|gated)$} [$net getName]] ? [$net getName] : [continue]}}]
report_tree_arrivals final [slice_clock_latency] $tree_groups $::env(FLOW_RESULTS)/final_figures.txt
report_stage_timing final
report_clock_tree final
report_hold_buffers
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# the stage fails on a wire of the H off M6 and M7, and on any pin over its slew limit
set slew_misses [sta::max_slew_violation_count]
puts "final: $slew_misses pins over their slew limit"
if {[llength $stray] || $slew_misses} {
  file delete $::env(FLOW_RESULTS)/final.odb
  error "final: [llength $stray] shapes of the H below M6 away from its pins, $slew_misses pins over their slew limit"
}
