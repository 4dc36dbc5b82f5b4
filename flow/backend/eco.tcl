source [file dirname [info script]]/../common/libraries.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/eco_common.tcl
set ::clock_tree_built 1
open_stage 08_route
set block [ord::get_db_block]
set db [ord::get_db]

define_process_corner -ext_model_index 0 X
read_extracted eco_before
report_stage_timing eco_before
set masters_before [cell_masters]

# threshold swaps on failing setup paths
# The kit's three flavours of a cell share one footprint and one set of pin shapes, so a swap needs
# no new wires. An incremental reroute of repair's buffers left the router with 600,000 markers.
set swapped 0
for {set round 1} {$round <= 8} {incr round} {
  set candidates [failing_path_cells max 200]
  if {![llength $candidates]} break
  set round_swaps 0
  foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master_name -> base flavour]} continue
    # the clock tree keeps the balance that it was built with
    if {[string match *DFF* $base] || [string match SDF* $base] || [string match ICG* $base]} continue
    if {[string match clkbuf_* $name] || [string match delaybuf_* $name]} continue
    set faster [$db findMaster ${base}_ASAP7_75t_SL]
    if {$faster eq "NULL"} continue
    $inst swapMaster $faster
    incr round_swaps
  }
  incr swapped $round_swaps
  puts [format "eco: round %d, %d cells on failing paths, %d to SLVT" $round [llength $candidates] $round_swaps]
  if {$round_swaps == 0} break
}
puts "eco: $swapped cells to SLVT"
report_stage_timing eco_swapped

write_swaps $masters_before
