source [file dirname [info script]]/../common/libraries.tcl
source [file dirname [info script]]/../backend/reports.tcl
source [file dirname [info script]]/../backend/eco_common.tcl
source [file dirname [info script]]/tree.tcl
set ::clock_tree_built 1
open_stage 09_route
set block [ord::get_db_block]
set db [ord::get_db]

define_process_corner -ext_model_index 0 X
read_extracted eco_before
report_stage_timing eco_before
set masters_before [cell_masters]

# Hold: the data cells of each path still short go to a slower flavour, SLVT to LVT and LVT to RVT.
# The three flavours of a cell share one footprint and one set of pin shapes, so no wire changes.
# A round whose swaps cost setup below the margin is undone, and the swapping stops there.
set swapped 0
for {set round 1} {$round <= 6} {incr round} {
  set candidates [failing_path_cells min 500]
  if {![llength $candidates]} break
  set round_swaps {}
  foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [tree_cell $name] || [[$inst getMaster] isBlock]} continue
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master_name -> base flavour]} continue
    set slower [$db findMaster ${base}_ASAP7_75t_[dict get {SL L L R} $flavour]]
    if {$slower eq "NULL"} continue
    $inst swapMaster $slower
    lappend round_swaps [list $inst [$db findMaster $master_name]]
  }
  set setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
  puts [format "eco: round %d, %d cells on paths short of hold, %d slower, SS setup worst %.1f ps" \
    $round [llength $candidates] [llength $round_swaps] $setup]
  if {$setup < $eco_setup_margin} {
    foreach swap $round_swaps { [lindex $swap 0] swapMaster [lindex $swap 1] }
    puts "eco: round $round undone"
    break
  }
  incr swapped [llength $round_swaps]
  if {![llength $round_swaps]} break
}
puts "eco: $swapped cells slower"
report_stage_timing eco_swapped

write_swaps $masters_before
