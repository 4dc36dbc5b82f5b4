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

# register files on leaf buffers of their own
# Hung on a register leaf, the two clock pins of a register file slowed that leaf's registers by
# about 20 ps, the latest in the slice (run 27). Each register file now gets a buffer of its own
# beside its clock pins, driven from the same net as the nearest register leaf, so it sits at the
# same depth as the leaves without loading one.
set macro_pins {}
foreach {iterm net_name} $macro_clock_pins {
  dict lappend macro_pins [[$iterm getInst] getName] $iterm $net_name
}
set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
dict for {macro_name pins} $macro_pins {
  foreach {iterm net_name} $pins {
    dict lappend by_clock $net_name $iterm
  }
  dict for {net_name iterms} $by_clock {
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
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
    if {$best eq ""} { error "no leaf of $net_name for $macro_name" }
    set feed [[$best findITerm A] getNet]
    set name clkbuf_macro_[string map {. _} $macro_name]_$net_name
    set buffer [odb::dbInst_create $block $macro_buffer $name]
    set leaf_net [odb::dbNet_create $block clknet_macro_[string map {. _} $macro_name]_$net_name]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $leaf_net
    foreach iterm $iterms { $iterm connect $leaf_net }
    $buffer setLocation [expr {round($pin_x) - 2000 - [$macro_buffer getWidth]}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts [format "macro clock: %s on %s, fed beside %s, %.1f um away" $macro_name [$leaf_net getName] \
      [$best getName] [expr {$best_distance / 1000.0}]]
  }
  set by_clock {}
}

# the spare flops, now on the tree's leaves, are held like the other spare cells
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement

# port budgets now follow the built tree
set ::clock_tree_built 1
prepare_timing
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_stage_timing cts_built
report_clock_tree cts_built
write_db $::env(FLOW_RESULTS)/06_cts_tree.odb

