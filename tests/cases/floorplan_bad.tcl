# a placed slice with its state macro turned upside down and its clock pin moved to the north edge
read_db $::env(CASE_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match -nocase *state* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
  }
}
set die [$block getDieArea]
set clock [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$clock getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $clock $layer [expr {[$die xMax] / 2}] [expr {[$die yMax] - 192}] [expr {[$die xMax] / 2 + 24}] [$die yMax]
write_db $::env(CASE_OUT)
