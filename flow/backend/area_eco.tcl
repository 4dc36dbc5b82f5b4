source [file dirname [info script]]/../common/libraries.tcl
source [file dirname [info script]]/reports.tcl
set ::clock_tree_built 1
read_db $::env(FLOW_RESULTS)/08_route_hold.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Area recovery on the routed slice
# Repair sized drivers for the placement's estimates, and many of them sit on paths that extraction
# shows with a wide setup margin. Each such cell goes to the smallest size of its own function and
# flavour with which its pins keep 30 ps of setup slack at the slow corner, the loads of its output
# see no slew over 200 ps there (the kit's limit is 320 ps), and the pins of the nets that drive it
# and the outputs of the cells that it drives keep their setup and hold slack or at least the
# margins below. The routed wires of the nets that
# touch a resized cell are then made again. Left alone: the clock tree, the hold buffers, flops,
# clock gates, cells on a net that reaches a port (the slice's pins keep their drivers and loads),
# and cells with a pin that no path times.
set area_eco_setup_margin 30
set area_eco_max_slew 200
set area_eco_margin_in 50
set area_eco_hold_margin 10

# The routed wires as extracted, the slow corner for setup and the fast one for hold. Extraction
# drops the router's patch shapes from the database in memory, so it runs in a session of its own
# (AREA_ECO=extract), and the session that resizes and routes reads its parasitics.
if {[info exists ::env(AREA_ECO)] && $::env(AREA_ECO) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(FLOW_RESULTS)/area_eco_before.spef
  exit 0
}
foreach corner $corners {
  read_spef -corner $corner $::env(FLOW_RESULTS)/area_eco_before.spef
}
prepare_timing
report_stage_timing area_eco_before
set hold_before [sta::worst_slack_scene [sta::find_scene fast] min]

# sizes of each function and flavour that repair may use
set sizes {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[string match *xp* $name] || [string match *x1p* $name]} continue
    if {[regexp {^(.*?)x[0-9]+f?_ASAP7_75t_(L|R|SL)$} $name -> base flavour]} {
      dict lappend sizes $base|$flavour $master
    }
  }
}

proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne ""} { lappend pins $pin }
  }
  return $pins
}

proc setup_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc output_slew {pins} {
  set worst 0
  foreach pin $pins {
    if {[get_property $pin direction] ne "output"} continue
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set slew [get_property $load slew_max]
        if {$slew > $worst} { set worst $slew }
      }
    }
  }
  return $worst
}

# The worst slack at the pins of the nets that drive the cell: a smaller size of a cell has a smaller
# input capacitance as a rule, which makes the other loads' hold shorter, but not always (a BUFx3's
# input takes more than a BUFx16f's), which makes their setup shorter.
proc input_net_slack {inst side} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [[$iterm getNet] getName]]] {
      set slack [get_property $pin slack_$side]
      if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

# The worst setup slack at the outputs of the cells that the cell drives: OpenSTA carries the
# slowest slew of a cell's inputs to its output, so a slower side input slows the paths that pass
# through the cell by its other inputs.
proc load_output_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      foreach output [[$load getInst] getITerms] {
        if {![$output isOutputSignal]} continue
        set pin [get_pins -quiet [[$load getInst] getName]/[[$output getMTerm] getName]]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
      }
    }
  }
  return $worst
}

proc master_area {master} {
  global dbu
  return [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isFiller]} continue
  set name [$inst getName]
  if {[string match clkbuf* $name] || [string match hold* $name] || [string match clkload* $name]} continue
  set master_name [$master getName]
  if {[regexp {DFF|SDF|ICG|DLL|TAP|DECAP|TIE} $master_name]} continue
  if {![regexp {^(.*?)x[0-9]+p?[0-9]*f?_ASAP7_75t_(L|R|SL)$} $master_name -> base flavour]} continue
  if {![dict exists $sizes $base|$flavour]} continue
  set smaller [lsort -command {apply {{a b} {expr {[$a getWidth] - [$b getWidth]}}}} \
    [lmap other [dict get $sizes $base|$flavour] {expr {[$other getWidth] < [$master getWidth] ? $other : [continue]}}]]
  if {![llength $smaller]} continue
  set skip 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} { set skip 1; break }
  }
  if {$skip} continue
  set slack [setup_slack [signal_pins $inst]]
  # unconstrained pins read as 1e30 (or 1e9 s in ps); those nets are left as they are
  if {$slack < $area_eco_margin_in || $slack > 1e6} continue
  lappend candidates [list $name [expr {[master_area $master] - [master_area [lindex $smaller 0]]}] $smaller]
}
set candidates [lsort -real -decreasing -index 1 $candidates]
puts "area_eco: [llength $candidates] cells with setup slack of $area_eco_margin_in ps and more and a smaller size"

# only the resized cells move in legalization
set statuses {}
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
global_route -start_incremental

set swapped {}
set saved 0.0
foreach candidate $candidates {
  lassign $candidate name - smaller
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set pins [signal_pins $inst]
  set chosen ""
  set setup_floor [expr {min([input_net_slack $inst max], $area_eco_setup_margin)}]
  set load_floor [expr {min([load_output_slack $inst], $area_eco_setup_margin)}]
  set hold_floor [expr {min([input_net_slack $inst min], $area_eco_hold_margin)}]
  foreach other $smaller {
    $inst swapMaster $other
    if {[setup_slack $pins] >= $area_eco_setup_margin && [output_slew $pins] <= $area_eco_max_slew
        && [input_net_slack $inst max] >= $setup_floor && [load_output_slack $inst] >= $load_floor
        && [input_net_slack $inst min] >= $hold_floor} {
      set chosen $other
      break
    }
  }
  if {$chosen eq ""} {
    $inst swapMaster $master
    continue
  }
  set saved [expr {$saved + [master_area $master] - [master_area $chosen]}]
  lappend swapped [list $name [$master getName] [$chosen getName]]
}
puts [format "area_eco: %d cells to a smaller size, %.1f um2 saved" [llength $swapped] $saved]
set channel [open $::env(FLOW_RESULTS)/area_eco_swaps.txt w]
foreach row $swapped { puts $channel [join $row " "] }
close $channel

report_stage_timing area_eco_sized
set hold_after [sta::worst_slack_scene [sta::find_scene fast] min]
puts [format "area_eco: fast hold worst slack %.1f ps before, %.1f ps after" [expr {$hold_before * 1e12}] \
  [expr {$hold_after * 1e12}]]
# a dry run stops here, with the sizes chosen and nothing routed
if {[info exists ::env(AREA_ECO_DRY)]} {
  report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1
  exit 0
}

# the smaller cells keep their origins; the legalizer sees that they fit, with every other cell locked
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} { $inst setPlacementStatus LOCKED }
}
foreach row $swapped { [$block findInst [lindex $row 0]] setPlacementStatus PLACED }
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} { $inst setPlacementStatus [dict get $statuses [$inst getName]] }
}

# the pins of a smaller cell lie elsewhere, so every net that touches one is routed again
set nets {}
foreach row $swapped {
  foreach iterm [[$block findInst [lindex $row 0]] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
puts "area_eco: wires of [dict size $nets] nets made again"
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $reports/area_eco_drc.rpt -verbose 1

fill_rows
global_connect
check_placement -verbose
report_hold_buffers
write_db $::env(FLOW_RESULTS)/08_route_area.odb
