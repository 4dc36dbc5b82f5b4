# Abstract of a placed block for the level above: its LEF, and a timing model for one corner.
# The model is written from the functional SDC without its driving cell, which
# write_timing_model would otherwise count into every arc.
source [file dirname [info script]]/libraries.tcl
set stage $::env(FLOW_STAGE)
read_db $::env(FLOW_RESULTS)/$stage.odb

set text [read [set channel [open $level_dir/func.sdc]]]
close $channel
set views_sdc $::env(FLOW_RESULTS)/views.sdc
set channel [open $views_sdc w]
puts $channel [regsub -all -line {^set_driving_cell .*$} $text {}]
close $channel
prepare_timing $views_sdc

set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
write_timing_model -scene $corners -library_name ${design}_$corners -cell_name $design $::env(FLOW_RESULTS)/${design}_$corners.lib
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_RESULTS)/$design.lef
}
