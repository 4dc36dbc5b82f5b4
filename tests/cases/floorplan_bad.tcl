# a placed slice with its state macro turned upside down, its clock pin moved to the north edge, a spare
# NAND's input taken off its tie cell and a spare inverter removed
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

set nand [$block findInst spare_1_1_nand2_0]
set tie [[$nand findITerm A] getNet]
$nand setDoNotTouch 0
$tie setDoNotTouch 0
[$nand findITerm A] disconnect
set inverter [$block findInst spare_1_1_inv_1]
[[$inverter findITerm A] getNet] setDoNotTouch 0
$inverter setDoNotTouch 0
odb::dbInst_destroy $inverter
write_db $::env(CASE_OUT)
