# Holds a placed database and the flow's settings to the floorplan and scan targets.
# Usage: CHECK_LEVEL=message_slice CHECK_DB=build/flow/message_slice/05_detail_place.odb openroad -exit check_floorplan.tcl
# CHECK_UNLEGALIZED=1 judges a global placement, whose cells have no legal place yet, by its rows alone.
set level $::env(CHECK_LEVEL)
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/$level/settings.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}
proc fail {text} { lappend ::failures $text }
proc um {value} { expr {$value / double($::dbu)} }

# utilization: cells and taps, grown by the share that the level's settings expect from here to
# routing, and macros, over the core
set growth [expr {[info exists area_growth] ? $area_growth : 1.0}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    lappend macros $inst
    set used [expr {$used + $area}]
  } else {
    set used [expr {$used + $area * $growth}]
  }
}
set core_area [expr {[$core dx] * double([$core dy])}]
set utilization_found [expr {$used / $core_area}]
if {abs($utilization_found - $utilization) > $utilization_tolerance} {
  fail [format "utilization %.3f, target %.2f within %.2f" $utilization_found $utilization $utilization_tolerance]
}

# macros: orientation, one column flush with the core edge away from the pins, state word in the middle
foreach inst $macros {
  if {[$inst getOrient] ni $macro_orientation} { fail "macro [$inst getName] is [$inst getOrient], not $macro_orientation" }
}
if {[llength $macros] && $macro_master eq "fakeregfile_128x64"} {
  set column [lsort -integer -index 1 [lmap m $macros {list [$m getName] [[$m getBBox] yMin] [[$m getBBox] xMax]}]]
  foreach entry $column {
    if {[lindex $entry 2] != [$core xMax]} { fail "macro [lindex $entry 0] is not flush with the core's east edge" }
  }
  if {![string match -nocase *state* [lindex $column 1 0]]} { fail "the middle macro is [lindex $column 1 0], not the state word" }
}

# keep-outs: no row, and once legalized no cell centre, inside a macro's halo
proc in_keep_out {x y macro} {
  global dbu macro_halo macro_halo_y
  set m [$macro getBBox]
  expr {$x > [$m xMin] - $macro_halo * $dbu && $x < [$m xMax] + $macro_halo * $dbu &&
        $y > [$m yMin] - $macro_halo_y * $dbu && $y < [$m yMax] + $macro_halo_y * $dbu}
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$box xMin] < [$m xMax] + $macro_halo * $dbu && [$box xMax] > [$m xMin] - $macro_halo * $dbu &&
        [$box yMin] < [$m yMax] + $macro_halo_y * $dbu && [$box yMax] > [$m yMin] - $macro_halo_y * $dbu} {
      fail "row [$row getName] enters the keep-out of [$macro getName]"
    }
  }
}
if {![info exists ::env(CHECK_UNLEGALIZED)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
      if {[in_keep_out [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $macro]} {
        fail "cell [$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}

# pins: signal pins on the planned edge and layer, supply pins on the supply layer
set pin_y {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        set top_level [[[[ord::get_db] getTech] findLayer $supply_pin_layer] getRoutingLevel]
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} { fail "supply pin $name on $layer, above $supply_pin_layer" }
        dict set supply_layers $layer 1
        continue
      }
      if {$layer ne $pin_layer} { fail "pin $name on $layer, not $pin_layer" }
      set edge_found [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
                            [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
      if {$edge_found ni $pin_edge} { fail "pin $name on the $edge_found edge, not $pin_edge" }
      dict lappend pin_y $name [expr {$edge_found in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    }
  }
}

if {![dict exists $supply_layers $supply_pin_layer]} { fail "no supply pin on $supply_pin_layer" }

# pin order: each group lies above the one before it, and the clock pin sits at the edge's midpoint
# At the slice each group spans a share of the west edge, south to north; at the top each group
# names an end of the spine and the groups run west to east along it.
set group_of {}
dict for {name ys} $pin_y {
  foreach {group span patterns} $pin_groups {
    if {[llength [lmap p $patterns {expr {[string match $p $name] ? 1 : [continue]}}]]} {
      dict lappend group_of $group {*}$ys
      break
    }
  }
}
set previous {}
foreach {group span patterns} $pin_groups {
  set key [expr {$span in {south north} ? $span : "edge"}]
  if {![dict exists $group_of $group]} { fail "pin group $group has no pins"; continue }
  set values [dict get $group_of $group]
  set low [tcl::mathfunc::min {*}$values]
  if {[dict exists $previous $key] && $low <= [dict get $previous $key]} { fail "pin group $group overlaps or lies before the group before it" }
  dict set previous $key [tcl::mathfunc::max {*}$values]
}
if {[dict exists $pin_y $clock_pin]} {
  set clock_at [lindex [dict get $pin_y $clock_pin] 0]
  if {$pin_edge eq "west"} {
    set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
    if {abs($clock_at - $middle) > 0.01 * [$die dy]} { fail "clock pin $clock_pin is not at the edge's midpoint" }
  } else {
    set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
    if {abs($clock_at - $middle) > $spine_width * $dbu / 2} { fail "clock pin $clock_pin is not at the spine's end" }
  }
}

# routing layers: the flow's top layer is the specification's
set limits [read [set channel [open $root/signoff/$level.limits.toml]]]
close $channel
if {![regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer] || $top_layer ne $max_routing_layer} {
  fail "the flow routes up to $max_routing_layer, the specification's top layer is [expr {[info exists top_layer] ? $top_layer : {missing}}]"
}

# scan chains: traced from each scan input to its scan output
proc clock_root {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set input [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" ? "CLK" : "A"}]
    if {[$inst findITerm $input] eq "NULL"} { return "" }
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}
# the next scan input on a net, through the buffers and inverters that repair may have put on it;
# else the net that reaches a scan output
proc follow_scan {net} {
  set queue [list $net]
  set ends {}
  for {set index 0} {$index < [llength $queue] && $index < 64} {incr index} {
    set current [lindex $queue $index]
    if {[llength [$current getBTerms]]} { lappend ends $current }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} { return [list [$iterm getInst] $current] }
      if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return [list "" $ends]
}
set in_chain {}
set lengths {}
set chain_total 0
dict for {clock bits} $chains {
  foreach bit $bits {
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { fail "chain $bit has no scan ports"; continue }
    set net [$scan_in getNet]
    set length 0
    set ends {}
    set last ""
    while {$net ne "NULL" && $length < 100000} {
      lassign [follow_scan $net] next net_end
      if {$next eq ""} { set ends $net_end; break }
      if {[dict exists $in_chain $next]} { fail "chain $bit reaches [$next getName] a second time"; break }
      dict set in_chain $next $bit
      set root_found [clock_root [[$next findITerm CLK] getNet]]
      if {$root_found ne $clock} { fail "chain $bit on $clock holds [$next getName], clocked from $root_found" }
      set last $next
      set net [[$next findITerm QN] getNet]
      incr length
    }
    set names {}
    foreach end $ends { lappend names {*}[lmap b [$end getBTerms] {$b getName}] }
    if {"scan_out\[$bit\]" ni $names} {
      fail "chain $bit does not end at scan_out\[$bit\]"
    }
    if {$last ne ""} {
      # a synchronizer's first stage samples a flop of the other clock
      set source [[[$last findITerm D] getNet] getFirstOutput]
      if {$source ne "NULL" && [string match SDF* [[[$source getInst] getMaster] getName]] &&
          [clock_root [[[$source getInst] findITerm CLK] getNet]] ne $clock} {
        fail "chain $bit ends on [$last getName], a synchronizer's first stage"
      }
    }
    dict lappend lengths $clock $length
    incr chain_total
  }
}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && ![string match DFFASR* [[$inst getMaster] getName]]} {
    fail "flop [$inst getName] was not swapped for a scan flop"
  }
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $in_chain $inst] && ![string match spare_* [$inst getName]]} {
    fail "scan flop [$inst getName] is on no chain"
  }
  if {[string match spare_* [$inst getName]] && [dict exists $in_chain $inst]} {
    fail "spare flop [$inst getName] is on chain [dict get $in_chain $inst]"
  }
}
dict for {clock values} $lengths {
  set longest [tcl::mathfunc::max {*}$values]
  if {$longest - [tcl::mathfunc::min {*}$values] > 0.05 * $longest + 2} { fail "chains on $clock are unbalanced: $values" }
}

# spare cells: every group whole and fixed, each input on its group's tie net, a flop's clock pin on
# the level's clock, and every cell but the flops, which the tree builder still moves, untouchable
set spare_cells 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  incr spare_cells
  set clocked 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clocked 1
      if {$net eq "NULL" || [clock_root $net] ne $clock_pin} { fail "spare flop [$inst getName] is not clocked from $clock_pin" }
    } elseif {$net eq "NULL" || ![string match spare_* [$net getName]]} {
      fail "spare cell pin [$inst getName]/[[$iterm getMTerm] getName] is not on a spare tie net"
    }
  }
  if {[$inst getPlacementStatus] ne "FIRM" || (!$clocked && ![$inst isDoNotTouch])} {
    fail "spare cell [$inst getName] is [$inst getPlacementStatus], do-not-touch [$inst isDoNotTouch]"
  }
}
set group_size 2
foreach {kind master count tie} $spare_mix { incr group_size $count }
set spare_expected [expr {[tcl::mathop::* {*}$spare_grid] * $group_size}]
if {$spare_cells != $spare_expected} { fail "$spare_cells spare cells, the plan has $spare_expected" }

foreach failure [lrange $failures 0 199] { puts "FAIL $failure" }
if {[llength $failures]} {
  puts "check_floorplan: $level, [llength $failures] failures"
  exit 1
}
puts [format "check_floorplan: %s passes (utilization %.3f, %d macros, %d chains, %d scan flops, %d spare cells)" \
  $level $utilization_found [llength $macros] $chain_total [dict size $in_chain] $spare_cells]
