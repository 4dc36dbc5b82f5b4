# Area recovery before routing
# Repair sizes drivers for its worst paths and leaves many on paths with a wide margin. Each such
# cell goes to the smallest size of its own function and flavour with which its pins keep
# area_setup_margin of setup slack, the loads of its output see no slew over area_max_slew, and the
# pins of the nets that drive it and the outputs of the cells that it drives keep their setup slack
# or at least that margin. The margin covers the step from these estimates to extraction. Left
# alone: the clock tree, hold buffers, flops, clock gates, cells on a net that reaches a port, cells
# with a pin that no path times, and every instance marked do-not-touch (the spare cells).

proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne ""} { lappend pins $pin }
  }
  return $pins
}

proc worst_setup_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc worst_load_slew {pins} {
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

# A smaller input capacitance speeds the other loads of a driving net as a rule, but not always
# (a BUFx3's input takes more than a BUFx16f's).
proc driving_net_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [[$iterm getNet] getName]]] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

# OpenSTA carries the slowest slew of a cell's inputs to its output, so a slower side input slows
# the paths that pass through the driven cell by its other inputs.
proc driven_output_slack {inst} {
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
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

# Every candidate takes its smallest size at once, and the timer is updated once a round; a cell
# whose checks then fail goes one size up, back to its own at the end of its list. A cell at a time
# took the timer's update of required times for each trial, over 20 minutes for 2,000 cells.
# sizes of each function and flavour that repair may use
proc size_table {} {
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[string match *xp* $name] || [string match *x1p* $name]} continue
      if {[regexp {^(.*?)x[0-9]+f?_ASAP7_75t_(L|R|SL)$} $name -> base flavour]} {
        dict lappend sizes $base|$flavour $master
      }
    }
  }
  return $sizes
}

proc smaller_sizes {sizes master} {
  if {![regexp {^(.*?)x[0-9]+p?[0-9]*f?_ASAP7_75t_(L|R|SL)$} [$master getName] -> base flavour]} { return {} }
  if {![dict exists $sizes $base|$flavour]} { return {} }
  return [lsort -command {apply {{a b} {expr {[$a getWidth] - [$b getWidth]}}}} \
    [lmap other [dict get $sizes $base|$flavour] {expr {[$other getWidth] < [$master getWidth] ? $other : [continue]}}]]
}

proc resize_in_rounds {candidates setup_margin max_slew} {
  set block [ord::get_db_block]
  set state {}
  foreach candidate $candidates {
    lassign $candidate name - smaller
    set inst [$block findInst $name]
    dict set state $name [dict create inst $inst own [$inst getMaster] sizes [concat $smaller [list [$inst getMaster]]] \
      index 0 pins [signal_pins $inst] driving_floor [expr {min([driving_net_slack $inst], $setup_margin)}] \
      driven_floor [expr {min([driven_output_slack $inst], $setup_margin)}]]
  }
  for {set round 1} {$round <= 12} {incr round} {
    dict for {name cell} $state {
      [dict get $cell inst] swapMaster [lindex [dict get $cell sizes] [dict get $cell index]]
    }
    # A swap leaves the estimated wires of the cell's nets out of the timer until they are estimated
    # again: a BUFx2 that read -33.2 ps read +7.4 ps after a swap to BUFx10 and back.
    estimate_parasitics -placement
    set failed 0
    dict for {name cell} $state {
      set inst [dict get $cell inst]
      if {[$inst getMaster] eq [dict get $cell own]} continue
      set pins [dict get $cell pins]
      if {[worst_setup_slack $pins] >= $setup_margin && [worst_load_slew $pins] <= $max_slew
          && [driving_net_slack $inst] >= [dict get $cell driving_floor]
          && [driven_output_slack $inst] >= [dict get $cell driven_floor]} continue
      dict set state $name index [expr {[dict get $cell index] + 1}]
      incr failed
    }
    puts "area_recovery: round $round, $failed cells one size up"
    if {!$failed} break
  }
  # every cell reaches its own size within its list's length, so this only guards the round count
  if {$failed} {
    dict for {name cell} $state {
      if {[dict get $cell index] > 0} { [dict get $cell inst] swapMaster [dict get $cell own] }
    }
  }

  set resized {}
  set saved 0.0
  dict for {name cell} $state {
    set master [dict get $cell own]
    set chosen [[dict get $cell inst] getMaster]
    if {$chosen eq $master} continue
    set saved [expr {$saved + [master_area $master] - [master_area $chosen]}]
    lappend resized [list $name [$master getName] [$chosen getName]]
  }
  puts [format "area_recovery: %d cells to a smaller size, %.1f um2 saved" [llength $resized] $saved]
  return $resized
}

proc recover_area {setup_margin entry_margin max_slew} {
  set block [ord::get_db_block]
  set sizes [size_table]

  set candidates {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} continue
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isFiller]} continue
    set name [$inst getName]
    if {[string match clkbuf* $name] || [string match hold* $name] || [string match clkload* $name]} continue
    set master_name [$master getName]
    if {[regexp {DFF|SDF|ICG|DLL|TAP|DECAP|TIE} $master_name]} continue
    set smaller [smaller_sizes $sizes $master]
    if {![llength $smaller]} continue
    set skip 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} { set skip 1; break }
    }
    if {$skip} continue
    set slack [worst_setup_slack [signal_pins $inst]]
    # unconstrained pins read as 1e30; those nets are left as they are
    if {$slack < $entry_margin || $slack > 1e6} continue
    lappend candidates [list $name [expr {[master_area $master] - [master_area [lindex $smaller 0]]}] $smaller]
  }
  set candidates [lsort -real -decreasing -index 1 $candidates]
  puts "area_recovery: [llength $candidates] cells with setup slack of $entry_margin ps and more and a smaller size"

  set resized [resize_in_rounds $candidates $setup_margin $max_slew]
  return $resized
}

# Buffer trees of the test controls
# scan_en and test_mode are constant in both modes' constraints, so no path times their trees and
# only the slew at their loads bounds the buffers' sizes. Their case analysis is lifted while the
# trees are sized, as when the placement stage built them. The buffer at each port stays, with the
# slice's pins.
proc recover_constant_trees {ports max_slew} {
  set block [ord::get_db_block]
  set sizes [size_table]
  set candidates {}
  foreach port $ports {
    set queue {}
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      set inst [$iterm getInst]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![regexp {^(BUF|INV)} [$master getName]]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
        if {[$inst isDoNotTouch]} continue
        set smaller [smaller_sizes $sizes $master]
        if {[llength $smaller]} { lappend candidates [list [$inst getName] 0 $smaller] }
      }
    }
  }
  puts "area_recovery: [llength $candidates] buffers of the [join $ports { and }] trees with a smaller size"
  unset_case_analysis [get_ports $ports]
  set resized [resize_in_rounds $candidates 0 $max_slew]
  set_case_analysis 0 [get_ports $ports]
  return $resized
}
