source [file dirname [info script]]/../common/libraries.tcl
source [file dirname [info script]]/../backend/reports.tcl
source [file dirname [info script]]/tree.tcl
source [file dirname [info script]]/tree_layers.tcl
set ::clock_tree_built 1
open_stage 08_global_route
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_layers

# The H's nets are routed first and alone, so that each takes the M6 and M7 tracks that the global
# route's blockages hold for it. Routed together with the rest, signal and clock nets took the
# crossbar's held M6 track, and the crossbar moved to the next free one with M7 jogs and an M5 stub
# (run 69). The router routes only nets that have guides, so for the first pass every other net's
# guides are put aside, and they are restored after it. Marking those nets special instead stopped the
# router: with their guides on DRT-0218, and with the guides put aside by a crash as it wrote the
# access points (run 70).
# In the second pass the H's wires are initial routing, which the router's first three
# iterations leave in place (incremental mode).
set tree_names [lmap net [htree_nets] {$net getName}]
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getName] in $tree_names} continue
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  lappend held $net $guides
  $net clearGuides
}
puts "route: first pass, the H's [llength $tree_names] nets alone, [expr {[llength $held] / 2}] nets held back"

# For this pass alone M5 is also blocked along the crossbar, corridor_half to either side and
# corridor_window short of its pins. The root's via stack lands on M6 at the centre's input, on the
# crossbar's track, so the crossbar's west half must leave that track near the centre. The route
# blockages leave it M5 and M7 to do so, and with M5 taken away the step is on M7. In run 80 the
# router stepped on M5 4.7 um from the centre, below M6 away from the pins. M5 stays free for the
# second pass, since a band across the spine would cut every vertical M5 route there.
lassign [pin_centre htree_centre Y] middle_x middle_y
set before [$block getObstructions]
foreach side {west east} {
  lassign [pin_centre htree_$side A] x y
  set towards [expr {$x < $middle_x ? 1 : -1}]
  block_layers M5 [expr {$x + $towards * $corridor_window}] [expr {$middle_y - $corridor_half}] \
    [expr {$middle_x - $towards * $corridor_window}] [expr {$middle_y + $corridor_half}]
}
set first_pass_blockages [lmap obstruction [$block getObstructions] {expr {$obstruction in $before ? [continue] : $obstruction}}]
puts "route: [llength $first_pass_blockages] M5 blockages along the crossbar for the first pass"
detailed_route -output_drc $reports/route_tree_drc.rpt -verbose 1
foreach obstruction $first_pass_blockages { odb::dbObstruction_destroy $obstruction }
set restored 0
foreach {net guides} $held {
  # a new guide goes to the head of the net's list, so they are made again from the last
  foreach guide [lreverse $guides] {
    lassign $guide layer via_layer x0 y0 x1 y1 congested jumper to_term
    set box [odb::Rect]
    $box init $x0 $y0 $x1 $y1
    set made [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $made setIsJumper $jumper
    $made setIsConnectedToTerm $to_term
    incr restored
  }
}
puts "route: $restored guides restored"
foreach name $tree_names {
  if {[[$block findNet $name] getWire] eq "NULL"} { error "route: $name has no wire after the first pass" }
}
check_tree_layers route_tree
puts "route: second pass, every net"
detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log -verbose 1

# the routed database is written at once: fill follows in the final stage
write_db $::env(FLOW_RESULTS)/09_route.odb
check_tree_layers route

# ASAP7's technology LEF has no antenna rules, so this finds nothing by construction
check_antennas -report_file $reports/antennas.rpt
