source [file dirname [info script]]/../common/libraries.tcl
set ::clock_tree_built 1
read_db $::env(FLOW_RESULTS)/final.odb
set views $::env(FLOW_RESULTS)/views
file mkdir $views

# write_timing_model counts the clock port's driving cell into every arc, so the views are
# written from the functional SDC without set_driving_cell. The scan enable and test mode are
# left free there, so that the views keep the scan arcs that the top's shift mode times.
set text [read [set channel [open $level_dir/func.sdc]]]
close $channel
set text [regsub -all -line {^set_driving_cell .*$} $text {}]
set text [regsub -all -line {^set_case_analysis .*$} $text {}]
set views_sdc $views/views.sdc
set channel [open $views_sdc w]
puts $channel $text
close $channel
prepare_timing $views_sdc
set spef $::env(FLOW_RESULTS)/final_$corners.spef
if {![file exists $spef]} { set spef $::env(FLOW_RESULTS)/final.spef }
# the kit has one extraction rule set, so a corner without its own file reads the slow one's
if {![file exists $spef]} { set spef $::env(FLOW_RESULTS)/final_slow.spef }
read_spef -corner $corners $spef

write_timing_model -scene $corners -library_name ${design}_$corners -cell_name $design $views/${design}_$corners.lib
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
