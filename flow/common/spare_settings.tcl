# Every spare group has its own tie cells. Each input is tied to the value at which it does not
# control its gate (high at a NAND, low elsewhere), so a change can use a gate through one input
# alone. The kinds, sizes and flavours are those that the routed netlists use most; the floorplan
# chapter gives the plan.
set spare_mix {
  nand2 NAND2x1_ASAP7_75t_R 2 high
  nor2  NOR2x1_ASAP7_75t_R  2 low
  inv   INVx1_ASAP7_75t_R   2 low
  buf   BUFx2_ASAP7_75t_L   1 low
  ao22  AO22x1_ASAP7_75t_R  1 low
  xor2  XOR2x2_ASAP7_75t_R  1 low
  flop  SDFHx1_ASAP7_75t_L  1 low
}
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_group_width 2.7
set spare_search 10.0
