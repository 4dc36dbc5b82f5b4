source [file dirname [info script]]/../common/libraries.tcl
source [file dirname [info script]]/../backend/reports.tcl
source [file dirname [info script]]/tree.tcl
open_stage [expr {[info exists ::env(TREE_INPUT)] ? $::env(TREE_INPUT) : "05_detail_place"}]

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_layers
set_wire_rc -clock -layer M6

# a tree built by an earlier run goes first, so that every sink hangs on its port net again
remove_tree

# taps: the slices' clock pins, found by query; the tree's centre lies midway between them
set taps {}
foreach inst [lsort [lmap i [$block getInsts] {expr {[[$i getMaster] isBlock] ? [$i getName] : [continue]}}]] {
  regexp {(\d+)$} $inst -> index
  lassign [[[$block findInst $inst] findITerm $clock_pin] getAvgXY] found x y
  dict set taps $index [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set tap_xs [lsort -real -unique [lmap {index tap} $taps {lindex $tap 1}]]
set tap_ys [lsort -real -unique [lmap {index tap} $taps {lindex $tap 2}]]
if {[llength $tap_xs] != 2 || [llength $tap_ys] != 2} { error "the slices' clock pins do not form a rectangle: $taps" }
set centre_x [expr {([lindex $tap_xs 0] + [lindex $tap_xs 1]) / 2}]
set centre_y [expr {([lindex $tap_ys 0] + [lindex $tap_ys 1]) / 2}]
set port_box [[$block findBTerm $clock_pin] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[$port_box yMin] / double($dbu)}]
puts [format "htree: port at (%.3f, %.3f), centre at (%.3f, %.3f), taps at x %s and y %s" \
  $port_x $port_y $centre_x $centre_y $tap_xs $tap_ys]

# leg geometry: the legs' buffers and M7 wires stand clear of the M7 straps, which the global router
# would otherwise share with M4 and M5 (run 31)
set inset [leg_inset [lindex $tap_xs 0] [lindex $tap_xs 1] 1.0]
set west_x [expr {[lindex $tap_xs 0] + $inset}]
set east_x [expr {[lindex $tap_xs 1] - $inset}]
set south_y [lindex $tap_ys 0]
set north_y [lindex $tap_ys 1]
set legs {}
dict for {index tap} $taps {
  lassign $tap inst x y
  set side [expr {$x < $centre_x ? "west" : "east"}]
  dict set legs $index [list $inst $side [expr {$side eq "west" ? $west_x : $east_x}] $y]
}

# Trunk and H: root at the port, one net up the centre line to the centre, one buffer at each spine
# edge at the centre's height, and one buffer at each tap. Every leg has the same stages and, by
# symmetry, the same wire. The tap buffers stand at the rows' ends, so that each tap net only crosses
# the strip without rows to the slice's pin.
create_trunk_ndr
set clock_net [$block findNet $clock_pin]
set sinks [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set tap_master [[ord::get_db] findMaster $trunk_buffer]
set tap_half [expr {[$tap_master getWidth] / 2.0 / $dbu}]

set root_y [expr {$port_y + $edge_clearance}]
add_tree_buffer htree_root $trunk_buffer $centre_x $root_y $clock_net
add_tree_buffer htree_centre $trunk_buffer $centre_x $centre_y [tree_net htree_root]
foreach side {west east} {
  add_tree_buffer htree_${side} $trunk_buffer [set ${side}_x] $centre_y [tree_net htree_centre]
}

# The west buffer is mirrored so that, as on the east side, its input faces the centre and its output
# the leg. Unmirrored, the leg's M7 stood over its input pin, and the centre's net came down to that
# pin from an M6 track 1.1 um away, below M6 outside the via stack's window (run 75).
set west [$block findInst htree_west]
lassign [$west getLocation] west_left west_bottom
$west setPlacementStatus PLACED
$west setOrient [expr {[$west getOrient] eq "R0" ? "MY" : "R180"}]
$west setLocation $west_left $west_bottom
$west setPlacementStatus FIRM
dict for {index leg} $legs {
  lassign $leg inst side x y
  lassign [row_span $y $centre_x] row_start row_end
  set tap_x [expr {$side eq "west" ? $row_start + $tap_half : $row_end - $tap_half}]
  add_tree_buffer htree_tap_$index $trunk_buffer $tap_x $y [tree_net htree_$side]
  set slice_clock [[$block findInst $inst] findITerm $clock_pin]
  $slice_clock disconnect
  $slice_clock connect [tree_net htree_tap_$index]
}
puts [format "htree: legs %.3f um inside the taps, at x %.3f and %.3f" $inset $west_x $east_x]
foreach net [htree_nets] {
  assign_ndr -ndr $trunk_ndr -net [$net getName]
}

# feeders of the spine's groups: one under each leg at its tap's height, so that no group hangs on a
# net of the H itself
dict for {index leg} $legs {
  lassign $leg inst side x y
  add_tree_buffer htree_face_$index $trunk_buffer $x $y [tree_net htree_$side]
}

# Groups: a spine sink faces the slice whose quarter of the spine it lies in, split at the centre line
# and the centre's height, and hangs on that slice's leg. Every group then passes the same stages and
# wires of the H as the taps, so the balance that its delay line gets on the placement estimate holds
# on the routed wires, which are faster on the H's wide legs. Clock gates and registers get separate
# roots, so that each branch can be delayed on its own.
set groups {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  lassign [sink_place $inst] x y
  dict for {index leg} $legs {
    lassign $leg slice side leg_x leg_y
    if {($side eq "west") == ($x < $centre_x) && ($leg_y < $centre_y) == ($y < $centre_y)} {
      set group face$index
    }
  }
  set kind [expr {[$inst findITerm GCLK] ne "NULL" ? "gated" : "direct"}]
  dict lappend groups ${group}_$kind $iterm
}
set group_nets {}
foreach name [lsort [dict keys $groups]] {
  set members [dict get $groups $name]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $members {
    lassign [sink_place [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    $iterm disconnect
  }
  regexp {^face(\d)_} $name -> index
  set source htree_face_$index
  add_group_root htree_$name [tree_net $source] [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  foreach iterm $members { $iterm connect [tree_net htree_$name] }
  lappend group_nets clknet_htree_$name
  puts [format "htree: group %s, %d sinks, from %s" $name [llength $members] $source]
}

# conventional trees below the groups, the clock gates' outputs and ring_clk
set tree_nets $group_nets
foreach inst [$block getInsts] {
  if {[$inst findITerm GCLK] eq "NULL"} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} { lappend tree_nets [$gated getName] }
}
lappend tree_nets ring_clk
# the names go as one plain string: a Tcl list would escape the backslashes of the hierarchical names
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $tree_buffers -root_buf [lindex $tree_buffers end] \
  -sink_clustering_enable -apply_ndr none
report_cts -out_file $reports/htree_cts.txt

# CTS clones a group root whose sinks lie far apart and drives the clone from the root's own source,
# which bypasses the group's delay line; the clone's sinks go back on the group's net
foreach group $group_nets {
  set root [string range $group [string length clknet_] end]
  foreach inst [$block getInsts] {
    if {![string match clone_*_$root [$inst getName]]} continue
    set clone_net [[output_iterm $inst] getNet]
    set moved 0
    foreach iterm [$clone_net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect [$block findNet $group]
      incr moved
    }
    puts "htree: clone [$inst getName] of the group root folded back, $moved sinks to $group"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $clone_net
  }
}

# In release 1.2's layout a leaf buffer of the core group stood at the die's centre and drove nine
# registers by the ports 112 um away, whose clock pins had a slew of 127 ps at TT against sign-off's
# 60 ps (run 70); such buffers go to their sinks
place_leaf_buffers

# place the new cells before timing them; the trunk's buffers are FIRM and stay where they are
set_placement_padding -global -left 0 -right 0
detailed_placement
set ::clock_tree_built 1
prepare_timing
set_wire_rc -clock -layer M6
estimate_parasitics -placement
set slice_latency [slice_clock_latency]
puts "htree: slice clock latency (ps) $slice_latency"

# The trunk needs no repeater: one BUFx12 drives its 111 um of wide M7 with a slew of a few tens of ps,
# and a repeater would only add insertion and clock path that the taps do not share. The taps must reach
# the insertion target less the slices' latest register and a margin for the estimate.
set tap_limit [expr {($insertion_target - $insertion_margin) * 1e12 - [slice_latest_path slow]}]
set tap_latest [tcl::mathfunc::max {*}[lmap {slice times} [dict get [tree_arrivals {}] taps] {dict get $times slow}]]
puts [format "htree: taps at SS up to %.1f ps, limit %.1f ps (%.1f ps target, %.1f ps margin, %.1f ps in the slice)" \
  [expr {$tap_latest * 1e12}] $tap_limit [expr {$insertion_target * 1e12}] [expr {$insertion_margin * 1e12}] [slice_latest_path slow]]

# balance: the gated branches within each group first, then each group's delay line takes its
# registers to the taps' arrival plus the slice's latency
balance_gates $group_nets
balance_groups $group_nets $slice_latency

# the spare flops, now on the tree's leaves, are held like the other spare cells
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
set figures [report_tree_arrivals htree $slice_latency $group_nets $::env(FLOW_RESULTS)/06_htree_figures.txt]
report_stage_timing htree
report_clock_tree htree
write_tree_cells $::env(FLOW_RESULTS)/06_htree_cells.txt

# the database is written only when the tree meets its targets
set missed [lmap figure $figures {expr {[lindex $figure 2] > [lindex $figure 3] ? [join $figure " "] : [continue]}}]
if {$tap_latest * 1e12 > $tap_limit} { lappend missed "taps [format %.1f [expr {$tap_latest * 1e12}]] $tap_limit" }
if {[llength $missed]} { error "htree: targets missed: [join $missed {, }]" }
write_db $::env(FLOW_RESULTS)/06_htree.odb
