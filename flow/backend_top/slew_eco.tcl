source [file dirname [info script]]/../common/libraries.tcl
source [file dirname [info script]]/../backend/reports.tcl
source [file dirname [info script]]/tree.tcl
set ::clock_tree_built 1
open_stage 09_route_hold
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Slew on the routed wires: each load pin over its Liberty slew limit on the extracted parasitics gets a
# buffer halfway between it and its driver, which then drives it alone. The placement estimates of
# the hold stage, whose repair keeps a 20% margin, read a scan input's 170 um wire from its port buffer
# to its chain's head under the limit; routed, its slew was 340 ps at SS against 320 ps (run 71).
# Extraction drops the router's patches from the wires, after which the router stops on the broken
# nets (run 71), so the stage runs twice: SLEW_ECO=find extracts and lists the pins with the buffers'
# places, and SLEW_ECO=apply inserts the buffers in the routed database as it was written.
set slew_buffer BUFx4f_ASAP7_75t_R
set list_file $::env(FLOW_RESULTS)/slew_eco_pins.txt

# the pins over their limit, read from the checker's report; a line of it that names no pin of the
# design stops the stage
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} { error "slew_eco: no pin $name in the design" }
    lappend pins $pin
  }
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    error "slew_eco: [llength $pins] pins read from the report, [sta::max_slew_violation_count] over their limit"
  }
  return [lsort -unique $pins]
}

if {$::env(SLEW_ECO) eq "find"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(FLOW_RESULTS)/slew_eco_before.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_RESULTS)/slew_eco_before.spef
  }
  set violators [slew_violators]
  puts "slew_eco: [llength $violators] pins over their slew limit: [lmap pin $violators {get_full_name $pin}]"
  set out [open $list_file w]
  foreach pin $violators {
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} { error "slew_eco: [[$iterm getNet] getName] has no driving cell" }
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getAvgXY] found driver_x driver_y
    puts $out [list [get_full_name $pin] [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}]]
  }
  close $out
  exit 0
}

set channel [open $list_file]
set planned [lmap line [split [string trim [read $channel]] "\n"] {expr {$line eq "" ? [continue] : $line}}]
close $channel
if {[llength $planned]} {
  set statuses {}
  foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
  }
  remove_fillers
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_layers
  global_route -start_incremental
  set index 0
  set touched {}
  foreach item $planned {
    lassign $item name x y
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set iterm [sta::sta_to_db_pin $pin]
    set feed [[$iterm getNet] getName]
    incr index
    insert_buffer -buffer_cell $slew_buffer -load_pins [list $pin] -location [list $x $y] \
      -buffer_name slew_eco_$index -net_name slew_eco_net_$index
    # the command appends a number to the net name that it is given
    lappend touched $feed [[$iterm getNet] getName]
    puts [format "slew_eco: %s gets %s at (%.1f, %.1f)" $name $slew_buffer $x $y]
  }
  # only the new buffers move in legalisation
  foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} { $inst setPlacementStatus LOCKED }
  }
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} { $inst setPlacementStatus [dict get $statuses [$inst getName]] }
  }
  foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/slew_eco_drc.rpt -verbose 1
  fill_rows
  global_connect
  check_placement -verbose
}
puts "slew_eco: [llength $planned] buffers inserted"
write_db $::env(FLOW_RESULTS)/09_route_slew.odb
