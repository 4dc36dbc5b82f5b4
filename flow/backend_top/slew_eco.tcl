source [file dirname [info script]]/../backend/eco_library.tcl
source [file dirname [info script]]/tree.tcl
open_routed 09_route_hold
prepare_timing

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
  # A load pin over its limit gets the buffer to itself. A driver's pin over its limit (a port
  # buffer before a long wire, run 72) stands for every load of its net, since a buffer given the
  # driver's own pin as its load leaves the net without a driver. A net's listed loads share one
  # buffer, halfway between the driver and their centroid.
  set loads {}
  foreach pin $violators {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} { dict lappend loads [$net getName] $load }
      }
    } else {
      dict lappend loads [$net getName] $iterm
    }
  }
  set out [open $list_file w]
  dict for {net_name iterms} $loads {
    set iterms [lsort -unique $iterms]
    set driver [[$block findNet $net_name] getFirstOutput]
    if {$driver eq "NULL"} { error "slew_eco: $net_name has no driving cell" }
    lassign [$driver getAvgXY] found driver_x driver_y
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    # the database escapes the brackets of a name, which the timer's names leave bare
    set names [lmap iterm $iterms {string map {\\ ""} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    puts $out [list $names [expr {($sum_x / $count + $driver_x) / 2.0 / $dbu}] [expr {($sum_y / $count + $driver_y) / 2.0 / $dbu}]]
  }
  close $out
  exit 0
}

set channel [open $list_file]
set planned [lmap line [split [string trim [read $channel]] "\n"] {expr {$line eq "" ? [continue] : $line}}]
close $channel
if {[llength $planned]} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_layers
  eco_begin
  set index 0
  set touched {}
  foreach item $planned {
    lassign $item names x y
    # a bus bit of the slice's pins is found by its bare name, and escaped brackets miss it (run 72)
    set pins {}
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} { error "slew_eco: no pin $name in the design" }
      lappend pins $pin
    }
    set iterm [sta::sta_to_db_pin [lindex $pins 0]]
    set feed [[$iterm getNet] getName]
    incr index
    insert_buffer -buffer_cell $slew_buffer -load_pins $pins -location [list $x $y] \
      -buffer_name slew_eco_$index -net_name slew_eco_net_$index
    # the command appends a number to the net name that it is given
    lappend touched $feed [[$iterm getNet] getName]
    puts [format "slew_eco: %s gets %s at (%.1f, %.1f)" [join $names ", "] $slew_buffer $x $y]
  }
  foreach name $touched { check_one_driver [$block findNet $name] }
  eco_legalize
  eco_reroute $touched slew_eco
  eco_refill
}
puts "slew_eco: [llength $planned] buffers inserted"
write_db $::env(FLOW_RESULTS)/09_route_slew.odb
