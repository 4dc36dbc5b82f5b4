source [file dirname [info script]]/../common/libraries.tcl
source [file dirname [info script]]/reports.tcl
set ::clock_tree_built 1
# the metal ECO stage gives its own database
open_stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "08_route_hold"}]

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

# The kit has one extraction rule set, so the slow and the fast corner read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_RESULTS)/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_RESULTS)/final.spef
}

report_stage_timing final
report_clock_tree final
report_hold_buffers
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
