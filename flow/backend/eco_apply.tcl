source [file dirname [info script]]/../common/libraries.tcl
source [file dirname [info script]]/reports.tcl
set ::clock_tree_built 1
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "08_route"}]
open_stage $stage
set block [ord::get_db_block]
set db [ord::get_db]

# the swaps that eco.tcl chose
set channel [open $::env(FLOW_RESULTS)/eco_swaps.txt]
set swapped 0
while {[gets $channel line] >= 0} {
  lassign $line name master_name
  [$block findInst $name] swapMaster [$db findMaster $master_name]
  incr swapped
}
close $channel
puts "eco: $swapped swaps applied"

# fill again where the rows are filled, since the fillers beside a swapped cell follow its flavour
set filled 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} { set filled 1; break }
}
if {$filled} {
  remove_fillers
  fill_rows
}
global_connect
check_placement -verbose
write_db $::env(FLOW_RESULTS)/${stage}_eco.odb
