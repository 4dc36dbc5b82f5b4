source [file dirname [info script]]/../common/libraries.tcl
source [file dirname [info script]]/reports.tcl
open_stage 05_detail_place

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_wire_rc -clock -layer M5

# register files off the tree while it is built
# The tree builder would put them on a macro tree of their own, clocked well ahead of the flops,
# so their clock pins are taken off the net here and joined to the nearest register leaf below.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name {rclk wclk} {
    set iterm [$inst findITerm $pin_name]
    lappend macro_clock_pins $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# clk and ring_clk trees
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
report_cts -out_file $reports/cts.txt

# register files onto the nearest leaf of their own clock's register tree
foreach {iterm net_name} $macro_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach inst [$block getInsts] {
    if {![regexp "^clkbuf_leaf_\\d+_${net_name}_regs\$" [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no leaf of $net_name for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  set leaf_net [[$best findITerm Y] getNet]
  $iterm connect $leaf_net
  puts [format "macro clock: %s/%s on %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$leaf_net getName] [expr {$best_distance / 1000.0}]]
}

# port budgets now follow the built tree
set ::clock_tree_built 1
prepare_timing
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_stage_timing cts_built
report_clock_tree cts_built
write_db $::env(FLOW_RESULTS)/06_cts_tree.odb

