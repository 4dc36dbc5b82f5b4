source [file dirname [info script]]/eco_library.tcl
open_routed 08_route_eco
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# hold in the shift mode on the routed wires
# The scan inputs' paths to their chain heads are a port buffer and a wire long, and the heads on
# gated branches take their clock up to 40 ps after the register nearest the mean arrival, from
# which the port delays count. The placement estimates of the hold stage did not show that
# (scan_in[1] -32 ps after routing, run 57), so each endpoint short of the margin gets a delay cell.
# The session has one corner loaded, as sign-off times each corner, since the mean arrival that
# the port delays count from comes out otherwise with several corners loaded.
set hold_eco_margin 10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# the ECO stage's extraction of the routed wires, which its threshold swaps left as they were
foreach corner $corners {
  read_spef -corner $corner $::env(FLOW_RESULTS)/eco_before.spef
}
prepare_timing $level_dir/shift.sdc

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so the shift mode's
# case analysis on scan_en would leave every register behind the 40 gates untimed here, while
# sign-off times them. It is lifted, which also times the D paths, as in the functional mode.
unset_case_analysis [get_ports scan_en]
puts "hold_eco: $corners hold worst slack [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"

proc short_endpoints {margin} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $margin] {
    lappend pins [$path pin]
  }
  return $pins
}

proc endpoint_slack {pin} {
  set path [find_timing_paths -path_delay min -through $pin -group_path_count 1]
  return [get_property $path slack]
}

set endpoints [short_endpoints $hold_eco_margin]
puts "hold_eco: [llength $endpoints] endpoints under $hold_eco_margin ps: [lmap pin $endpoints {get_full_name $pin}]"

eco_begin
set index 0
set new_nets {}
foreach pin $endpoints {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  incr index
  set feed [[$iterm getNet] getName]
  insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins [list $pin] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name hold_eco_$index -net_name hold_eco_net_$index
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  foreach size [lrange $hold_cells 1 end] {
    if {[endpoint_slack $pin] >= $hold_eco_margin} break
    $buffer swapMaster [$db findMaster $size]
  }
  lappend new_nets $feed [[$iterm getNet] getName]
  puts [format "hold_eco: %s gets %s, slack %.1f ps before the new wires" [get_full_name $pin] [[$buffer getMaster] getName] \
    [endpoint_slack $pin]]
}
eco_legalize
eco_reroute $new_nets hold_eco
eco_refill
write_db $::env(FLOW_RESULTS)/08_route_hold.odb
