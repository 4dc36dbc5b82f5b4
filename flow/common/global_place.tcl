source [file dirname [info script]]/libraries.tcl
open_stage 03_scan

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
# The routability mode repeated its inflation rounds at a weighted congestion of 1.03 to 1.06 on the
# slice, and is left out to keep the CI run short; routing will show whether it is needed.
global_placement -density [expr {$utilization + 0.1}] -timing_driven -pad_left 1 -pad_right 1

source [file dirname [info script]]/scan_stitch.tcl
global_connect
write_db $::env(FLOW_RESULTS)/04_global_place.odb
