set level $::env(FLOW_LEVEL)
read_db $::env(HANDOFF_RESULTS)/final.odb
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# a spare gate is used once one of its outputs drives a load; the tie cells hold the others' inputs
proc spare_used {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]]} { return 1 }
  }
  return 0
}

# one line a spare cell: its lower left corner in um and its orientation, as in the DEF's placement
set channel [open $::env(HANDOFF_OUT)/${level}_spare_cells.txt w]
puts $channel "instance master x_um y_um orientation use"
set count 0
set kinds {}
set used {}
foreach inst [lsort -dictionary -index 0 [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? [list [$inst getName] $inst] : [continue]}}]] {
  set inst [lindex $inst 1]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set use [expr {[string match TIE* [$master getName]] ? "tie" : [spare_used $inst] ? "used" : "unused"}]
  puts $channel [format "%s %s %.3f %.3f %s %s" [$inst getName] [$master getName] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [$inst getOrient] $use]
  dict incr kinds [$master getName]
  if {$use eq "used"} { dict incr used [$master getName] }
  incr count
}
close $channel
if {!$count} { error "spare cells: $level has none" }

# counts and area by master for the run record
set total 0.0
foreach master_name [lsort [dict keys $kinds]] {
  set master [[ord::get_db] findMaster $master_name]
  set area [expr {[dict get $kinds $master_name] * [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set total [expr {$total + $area}]
  set count_used [expr {[dict exists $used $master_name] ? [dict get $used $master_name] : 0}]
  puts [format "spare cells: %s %-22s %4d %7.3f um2, %d used" $level $master_name [dict get $kinds $master_name] $area $count_used]
}
puts [format "spare cells: %s %d cells, %.3f um2" $level $count $total]
