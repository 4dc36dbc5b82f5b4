# Routed length of each net of the H by layer, for the final stage (flow/backend_top/final.tcl).
# A wire or via below M6 is allowed only where every part of it lies within corridor_window of one of
# the net's pins: the outline of a tree cell that the net joins, a slice's clock pin or the port.
# These are the via stacks and access stubs at the pins, and the stub between two pins whose windows
# meet, such as the port and the root buffer 1.8 um from it. A tree cell's outline, not its pin, is the reference,
# since the router joins two abutting cells' pins (a leg's face and tap buffers, 1.7 um apart) on M2,
# and steps between M6 tracks over a cell's far end to reach its pin (run 62). Returns the shapes
# found anywhere else.
# whether the windows around the pins cover the shape: along its longer side, the spans of the
# windows that cover its whole shorter side must join up from end to end
proc covered_by_windows {rect pins window} {
  set wide [expr {[$rect xMax] - [$rect xMin] >= [$rect yMax] - [$rect yMin]}]
  lassign [expr {$wide ? [list [$rect xMin] [$rect xMax] [$rect yMin] [$rect yMax]] : [list [$rect yMin] [$rect yMax] [$rect xMin] [$rect xMax]]}] \
    start end low high
  set spans {}
  foreach pin $pins {
    lassign $pin x0 y0 x1 y1
    lassign [expr {$wide ? [list $x0 $x1 $y0 $y1] : [list $y0 $y1 $x0 $x1]}] along_min along_max across_min across_max
    if {$low >= $across_min - $window && $high <= $across_max + $window} {
      lappend spans [list [expr {$along_min - $window}] [expr {$along_max + $window}]]
    }
  }
  set reached $start
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span from to
    if {$from > $reached} break
    if {$to > $reached} { set reached $to }
  }
  return [expr {$reached >= $end}]
}

proc check_tree_layers {stage} {
  global corridor_window
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set window [expr {round($corridor_window * $dbu)}]
  set lowest_allowed [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
  set outside {}
  foreach net [htree_nets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set lengths {}
    set stray 0.0
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend outside "[$net getName] (not routed)"
      puts "$stage: [$net getName] has no routed wire"
      continue
    }
    set shapes [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $shapes begin $wire
    while {[$shapes getNextPath $path]} {
      while {[$shapes getNextShape $shape]} {
        set rect [$shape cget -shape]
        set layer [$shape cget -layer]
        set via [$rect isVia]
        if {!$via} {
          set length [expr {max([$rect xMax] - [$rect xMin], [$rect yMax] - [$rect yMin]) / double($dbu)}]
          set name [$layer getName]
          set before [expr {[dict exists $lengths $name] ? [dict get $lengths $name] : 0.0}]
          dict set lengths $name [expr {$before + $length}]
        }
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $lowest_allowed} continue
        if {![covered_by_windows $rect $pins $window]} {
          if {!$via} { set stray [expr {$stray + $length}] }
          lappend outside [format "%s %s (%.3f %.3f %.3f %.3f)" [$net getName] [$layer getName] \
            [expr {[$rect xMin] / double($dbu)}] [expr {[$rect yMin] / double($dbu)}] \
            [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]]
        }
      }
    }
    set total [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
    puts [format "%s: %s %.1f um, %s; %.1f um below M6 away from the pins" $stage [$net getName] $total \
      [join [lmap name [lsort [dict keys $lengths]] {format "%s %.1f" $name [dict get $lengths $name]}] ", "] $stray]
  }
  puts "$stage: [llength $outside] shapes of the H below M6 away from its pins"
  foreach item [lrange $outside 0 19] { puts "$stage:   $item" }
  return $outside
}
