source [file dirname [info script]]/../common/libraries.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_verilog $::env(FLOW_NETLIST)
link_design $design
prepare_timing

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# cell area with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} [$master getName] -> size flavour]} {
    set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

# outline: fixed; the estimate is the utilization after routing at the growth of 1.1
set core_height [expr {$die_height - 2 * $core_margin_y}]
set core_width [expr {$die_width - 2 * $core_margin_x}]
set estimate [expr {($cell_area * $area_growth + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: %d cells, %d flops, cell area %.1f um2, macros %.1f um2, die %.3f x %.3f um, utilization after routing about %.1f%%" \
  [llength [$block getInsts]] $flop_count $cell_area $macro_area $die_width $die_height [expr {100.0 * $estimate}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl

# register files: state word in the middle, bitmap halves below and above, pins facing the spine
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} { lappend macros $inst }
}
set state [lsearch -all -inline -glob -nocase [lmap m $macros {$m getName}] *state*]
if {[llength $macros] != 3 || [llength $state] != 1} {
  error "expected three $macro_master macros, one of them the state word: [lmap m $macros {$m getName}]"
}
set halves [lsort -dictionary [lsearch -all -inline -not -exact [lmap m $macros {$m getName}] [lindex $state 0]]]
set column [list [lindex $halves 0] [lindex $state 0] [lindex $halves 1]]

# The three macros abut in one column so that rows remain above and below it: the M2 rails there
# tie the M5 straps that cross the macros to the rest of the grid.
set core [$block getCoreArea]
set macro_height 33.6
set macro_width 8.36
set macro_x [expr {[$core xMax] / double($dbu) - $macro_width}]
set column_y [expr {$die_height / 2 - 1.5 * $macro_height}]
foreach name $column index {0 1 2} {
  # the macro's pins sit 12 nm above a 48 nm step, so a y on that step puts them on M4 tracks
  set y [expr {round(($column_y + $index * $macro_height) / 0.048) * 0.048}]
  place_macro -macro_name $name -location [list $macro_x $y] -orientation $macro_orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# keep-out around the column, so that no cell blocks the macros' pins
set column_box [list $macro_x [expr {$column_y - $macro_halo_y}] [expr {$macro_x + $macro_width}] [expr {$column_y + 3 * $macro_height + $macro_halo_y}]]
odb::dbBlockage_create $block {*}[lmap value [list [expr {[lindex $column_box 0] - $macro_halo}] {*}[lrange $column_box 1 end]] {expr {round($value * $dbu)}}]

# pins on the west edge, south to north in data-flow order
proc place_pin_group {patterns low high} {
  global block die_height pin_layer placed_pins
  set names {}
  foreach pattern $patterns {
    foreach bterm [lsort -dictionary [lmap b [$block getBTerms] {$b getName}]] {
      if {[string match $pattern $bterm] && ![dict exists $placed_pins $bterm]} {
        lappend names $bterm
        dict set placed_pins $bterm 1
      }
    }
  }
  set count [llength $names]
  set step [expr {($high - $low) * $die_height / max($count, 1)}]
  foreach name $names index [lsort -integer [lsearch -all $names *]] {
    set y [expr {$low * $die_height + ($index + 0.5) * $step}]
    set y [expr {round(($y - 0.012) / 0.048) * 0.048 + 0.012}]
    place_pin -pin_name $name -layer $pin_layer -location [list 0 $y] -pin_size {0.192 0.024} -force_to_die_boundary
  }
  return $count
}

set placed_pins {}
foreach {group span patterns} $pin_groups {
  place_pin_group $patterns {*}$span
}

set unplaced [lmap b [$block getBTerms] {expr {[dict exists $placed_pins [$b getName]] ? [continue] : [$b getName]}}]
if {[llength $unplaced]} { error "ports without a place on the edge: $unplaced" }

# well taps, rows cut around the macros with their halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo_y

write_db $::env(FLOW_RESULTS)/01_floorplan.odb
