# placed timing at the slow corner, the worst paths, area and threshold-voltage mix
set reports $::env(FLOW_RESULTS)/reports
file mkdir $reports

report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/placed_setup_paths.txt
report_checks -path_delay max -corner slow -format end -group_path_count 200 -sort_by_slack > $reports/placed_setup_ends.txt
report_design_area

set block [ord::get_db_block]
set flavours {L 0 R 0 SL 0}
set cells 0
set cell_area 0.0
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
}
set core [$block getCoreArea]
puts [format "placed: %d cells, %.1f um2, LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells $cell_area \
  [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / $cells}]]
puts [format "placed: worst slack %.1f ps, total negative slack %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
