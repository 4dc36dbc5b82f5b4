source [file dirname [info script]]/../common/libraries.tcl
suppress_message PPL 70

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(SLICE_RESULTS)/message_slice.lef
# Yosys writes the slice's default parameter on each black-box instance, which OpenSTA's reader
# does not accept, so a run-time copy of the netlist leaves it out.
set text [read [set channel [open $::env(FLOW_NETLIST)]]]
close $channel
regsub -all {message_slice\s*#\(\s*\.RANK_DEPTH\([^)]*\)\s*\)} $text message_slice text
set netlist $::env(FLOW_RESULTS)/netlist.v
set channel [open $netlist w]
puts -nonewline $channel $text
close $channel
read_verilog $netlist
link_design $design
prepare_timing

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# outline from the slice's abstract; the channel is rounded so that the north slices' M4 pins stay on track
set slice [$db findMaster $macro_master]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]
set north_y [expr {ceil(($slice_height + $channel_height) / 0.048) * 0.048}]
set die_width [expr {2 * $slice_width + $spine_width}]
set die_height [expr {ceil(($north_y + $slice_height) / 0.27) * 0.27}]
set spine_x [expr {$slice_width}]
puts [format "outline: slices %.3f x %.3f um, die %.3f x %.3f um, channel %.3f um" \
  $slice_width $slice_height $die_width $die_height [expr {$north_y - $slice_height}]]

# the core spans the die so that the slices can be placed; rows are then kept only in the spine,
# so that the slices and the channels between them carry no cells
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
set site_width 0.054

# two rows are left free at the die's south and north edges, under the ports and clear of the rails' ends
set edge_rows 0.54
foreach row [$block getRows] {
  set name [$row getName]
  set site [$row getSite]
  set y [lindex [$row getOrigin] 1]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  if {$y < $edge_rows * $dbu || $y + 0.27 * $dbu > ($die_height - $edge_rows) * $dbu} continue
  odb::dbRow_create $block $name $site [expr {round($spine_x * $dbu)}] $y $orientation HORIZONTAL \
    [expr {round($spine_width / $site_width)}] [expr {round($site_width * $dbu)}]
}
source $platform/openRoad/make_tracks.tcl

# slices by index: 0 south-east, 1 north-east, 2 south-west, 3 north-west
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  if {![regexp {(\d+)} [$inst getName] -> index]} { error "slice [$inst getName] has no index" }
  lassign [dict get $slice_places $index] side level orientation
  set x [expr {$side eq "east" ? $spine_x + $spine_width : 0}]
  set y [expr {$level eq "north" ? $north_y : 0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# placement blockage under the trunk: the centre line midway between the slices' clock pins, as the
# H-tree stage finds it, up to just below their midpoint
set clock_xs {}
set clock_ys {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  lassign [[$inst findITerm $clock_pin] getAvgXY] found x y
  lappend clock_xs [expr {$x / double($dbu)}]
  lappend clock_ys [expr {$y / double($dbu)}]
}
set trunk_x [expr {([tcl::mathfunc::min {*}$clock_xs] + [tcl::mathfunc::max {*}$clock_xs]) / 2}]
set trunk_top [expr {([tcl::mathfunc::min {*}$clock_ys] + [tcl::mathfunc::max {*}$clock_ys]) / 2 - $trunk_keepout_end}]
set keepout [odb::dbBlockage_create $block [expr {round(($trunk_x - $trunk_keepout_half) * $dbu)}] \
  [expr {round($trunk_keepout_start * $dbu)}] [expr {round(($trunk_x + $trunk_keepout_half) * $dbu)}] \
  [expr {round($trunk_top * $dbu)}]]
puts [format "outline: no cell under the trunk from (%.3f, %.3f) to (%.3f, %.3f)" \
  [expr {$trunk_x - $trunk_keepout_half}] $trunk_keepout_start [expr {$trunk_x + $trunk_keepout_half}] $trunk_top]

# ports in groups across each end of the spine, west to east, on every second M5 track
proc place_pin_row {edge names} {
  global die_width die_height pin_layer pin_pitch
  set start [expr {$die_width / 2 - [llength $names] * $pin_pitch / 2}]
  set y [expr {$edge eq "south" ? 0 : $die_height}]
  set index 0
  foreach name $names {
    set x [expr {round(($start + $index * $pin_pitch - 0.012) / 0.048) * 0.048 + 0.012}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
    incr index
  }
}

set placed_pins {}
set rows_of_pins {south {} north {}}
foreach {group edge patterns} $pin_groups {
  foreach pattern $patterns {
    foreach bterm [lsort -dictionary [lmap b [$block getBTerms] {$b getName}]] {
      if {[string match $pattern $bterm] && ![dict exists $placed_pins $bterm]} {
        dict lappend rows_of_pins $edge $bterm
        dict set placed_pins $bterm 1
      }
    }
  }
}
dict for {edge names} $rows_of_pins {
  place_pin_row $edge $names
}
set unplaced [lmap b [$block getBTerms] {expr {[dict exists $placed_pins [$b getName]] ? [continue] : [$b getName]}}]
if {[llength $unplaced]} { error "ports without a place on the edge: $unplaced" }

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

write_db $::env(FLOW_RESULTS)/01_floorplan.odb
