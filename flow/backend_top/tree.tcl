set trunk_layers M6-M7
set trunk_ndr htree_3w3s
set trunk_buffer BUFx12_ASAP7_75t_L
set tree_buffers {BUFx12_ASAP7_75t_L}
set delay_buffer BUFx2_ASAP7_75t_L
# the same buffer in the slower flavour: swapped into a delay line it adds about 5 ps at SS, a finer
# step than a whole buffer's 18 ps
set trim_buffer BUFx2_ASAP7_75t_R
set delay_step 18e-12
set trim_step 5e-12
set tap_inset 3.0
set edge_clearance 0.54
# distance (um) from a leaf buffer of a group's tree to its nearest sink, beyond which it moves to its sinks
set leaf_reach 30.0
set insertion_target 595e-12

# The slice's budget for its latest register at SS. Its views' longest clock tree path reads about 30 ps
# early (276.7 ps, where flat timing found 308 ps), so the tree is budgeted against this figure.
set slice_latest 290e-12

# the placement estimate read the taps 9 ps later than extraction (run 32)
set insertion_margin 15e-12

# Hold margins (ps) for repair on estimated parasitics. Extraction took 5.9 ps at FF off the worst hold
# slack that the hold stage had left, and 4.9 ps off the global route's (run 32: +2.4 and +1.4 to -3.5 ps).
# The hold stage keeps 3 ps, since 8 ps ran out of buffers at 1,730 with the header inputs still 23 ps
# short, and the global route's repair works to the measured gap. The ECO on the routed database mends
# what extraction still finds.
set hold_margin 3
set route_hold_margin 5

# setup (ps) that the hold ECO's swaps must leave at SS
set eco_setup_margin 10

# routing blockages along the H: distance kept from its pins, and half widths (um)
set corridor_window 1.0
set corridor_half 1.0
set trunk_m3_half 0.3

# Three times the minimum width and spacing on M6 and M7. The deck forbids an even multiple of the
# minimum width (M6.W.3, M7.W.3), which twice the width was.
proc create_trunk_ndr {} {
  global trunk_ndr
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule $trunk_ndr] ne "NULL"} return
  set tech [ord::get_db_tech]
  set widths {}
  set spacings {}
  foreach name {M6 M7} {
    set layer [$tech findLayer $name]
    set width [expr {3 * [$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
    lappend widths $name $width
    lappend spacings $name $width
  }
  create_ndr -name $trunk_ndr -width $widths -spacing $spacings
}

# cells and nets of this stage's tree, and the tree builder's
proc tree_cell {name} {
  regexp {^(htree_|clkbuf_|clkload|delaybuf_)} $name
}

proc input_iterm {inst} {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL"} { return $clock }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Place (um) of a sink of the H-tree's groups. The tree builder moves each clock gate to the centre
# of the registers that it drives, so a gate is placed there: the grant queues' gates stood by the
# credit ports at the north end of the spine, and the tree builder took them 20 um south (run 73).
proc sink_place {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set loads {}
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    foreach iterm [[$gated getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
  }
  if {![llength $loads]} { set loads [list $inst] }
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    set box [$load getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {$sum_x / [llength $loads] / $dbu}] [expr {$sum_y / [llength $loads] / $dbu}]
}

# CTS puts a leaf buffer at its branch point in the tree's topology, which can lie far from every sink
# that it drives. Below the groups, a leaf buffer whose nearest sink lies beyond leaf_reach moves to its
# sinks' centroid, with the dummy loads that CTS hung on its output; detailed placement then legalises.
proc place_leaf_buffers {} {
  global leaf_reach
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_.*_clknet_htree_face\d_(direct|gated)$} [$inst getName]]} continue
    set box [$inst getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set leaf 1
    set loads {}
    set sinks {}
    foreach iterm [[[output_iterm $inst] getNet] getITerms] {
      set sink [$iterm getInst]
      if {$sink eq $inst} continue
      if {[string match clkbuf_* [$sink getName]]} { set leaf 0; break }
      if {[string match clkload* [$sink getName]]} { lappend loads $sink; continue }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    if {!$leaf || ![llength $sinks]} continue
    set nearest [tcl::mathfunc::min {*}[lmap sink $sinks {expr {abs([lindex $sink 0] - $x0) + abs([lindex $sink 1] - $y0)}}]]
    if {$nearest <= $leaf_reach} continue
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / [llength $sinks]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
    foreach cell [list $inst {*}$loads] {
      $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $cell setPlacementStatus PLACED
    }
    puts [format "htree: leaf buffer %s moved from (%.1f, %.1f) to its %d sinks at (%.1f, %.1f), nearest %.1f um away before" \
      [$inst getName] $x0 $y0 [llength $sinks] $x $y $nearest]
    incr moved
  }
  puts "htree: $moved leaf buffers moved to their sinks"
}

# every sink below an earlier tree goes back onto the net that fed that tree, then its cells and nets go
proc remove_tree {} {
  set block [ord::get_db_block]
  set doomed {}
  foreach inst [$block getInsts] {
    if {[tree_cell [$inst getName]]} { dict set doomed $inst 1 }
  }
  if {![dict size $doomed]} return
  set moved 0
  foreach inst [dict keys $doomed] {
    set output [output_iterm $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set root [[input_iterm $inst] getNet]
    while {$root ne "NULL"} {
      set driver [$root getFirstOutput]
      if {$driver eq "NULL" || ![dict exists $doomed [$driver getInst]]} break
      set root [[input_iterm [$driver getInst]] getNet]
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $doomed [$iterm getInst]]} {
        $iterm disconnect
        $iterm connect $root
        incr moved
      }
    }
  }
  foreach inst [dict keys $doomed] { odb::dbInst_destroy $inst }
  set nets 0
  foreach net [$block getNets] {
    if {[regexp {^(htree_|clknet_)} [$net getName]] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
      incr nets
    }
  }
  puts "htree: removed the earlier tree, [dict size $doomed] cells and $nets nets, $moved sinks back on their roots"
}

# legal spot nearest to a point: the row under it, whole sites, no fixed cell in the way
proc legal_spot {master x y} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set rows [lsort -command {apply {{a b} {expr {[lindex $a 0] - [lindex $b 0]}}}} \
    [lmap row [$block getRows] {list [expr {abs([lindex [$row getOrigin] 1] + [[$row getSite] getHeight] / 2 - $py)}] $row}]]
  foreach candidate [lrange $rows 0 2] {
    set row [lindex $candidate 1]
    lassign [$row getOrigin] row_x row_y
    set site [$row getSpacing]
    set height [[$row getSite] getHeight]
    set first [expr {round(($px - $width / 2.0 - $row_x) / double($site))}]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
      set lx [expr {$row_x + ($first + $step) * $site}]
      if {$lx < $row_x || $lx + $width > $row_x + [$row getSiteCount] * $site} continue
      set clear 1
      foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMin] < $lx + $width && [$box xMax] > $lx && [$box yMin] < $row_y + $height && [$box yMax] > $row_y} {
          set clear 0
          break
        }
      }
      if {$clear} { return [list $lx $row_y [$row getOrient]] }
    }
  }
  error "no legal spot for [$master getName] near ($x, $y)"
}

proc place_cell {inst x y status} {
  lassign [legal_spot [$inst getMaster] $x $y] lx ly orientation
  $inst setOrient $orientation
  $inst setLocation $lx $ly
  $inst setPlacementStatus $status
}

# A buffer's output net is named after it with the tree builder's prefix: a net and an instance of one
# name make SPEF nodes such as NAME:12 read as instance pins, and the net is then left unannotated.
proc tree_net {name} {
  [ord::get_db_block] findNet clknet_$name
}

proc new_buffer {name master_name x y input status} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  place_cell $inst $x $y $status
  set net [tree_net $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block clknet_$name] }
  [input_iterm $inst] connect $input
  [output_iterm $inst] connect $net
  return $inst
}

# trunk buffers are FIRM, so that legalisation moves the placed cells around them
proc add_tree_buffer {name master x y input} {
  new_buffer $name $master $x $y $input FIRM
}

# the root of a group: a buffer at its sinks' centre of gravity, fed through a delay line
# (empty at first) from its source net
proc add_group_root {name source x y} {
  global group_sources tree_buffers
  dict set group_sources clknet_$name [$source getName]
  new_buffer $name [lindex $tree_buffers end] $x $y $source PLACED
}

# the H's own nets, from the port to the slices' clock pins
proc htree_nets {} {
  global clock_pin
  set block [ord::get_db_block]
  set nets [list [$block findNet $clock_pin]]
  foreach net [$block getNets] {
    if {[regexp {^clknet_htree_(root|centre|west|east|tap_\d+)$} [$net getName]]} { lappend nets $net }
  }
  return $nets
}

# x extent (um) of the row segment at height y that holds x
proc row_span {y x} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y * $dbu && [$box yMax] > $y * $dbu && [$box xMin] <= $x * $dbu && [$box xMax] >= $x * $dbu} {
      return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
  }
  error "no row at ($x, $y)"
}

# every cell of the tree with its master and place, one a line, for comparing two builds
proc write_tree_cells {file_name} {
  set block [ord::get_db_block]
  set lines {}
  foreach inst [$block getInsts] {
    if {![tree_cell [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set input [[input_iterm $inst] getNet]
    lappend lines [format "%s %s %d %d %s %s" [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] \
      [expr {$input eq "NULL" ? "-" : [$input getName]}]]
  }
  set channel [open $file_name w]
  puts $channel [join [lsort $lines] "\n"]
  close $channel
  puts "htree: [llength $lines] tree cells listed in $file_name"
}

# centre (um) of an instance's pin, or of a port
proc pin_centre {inst_name pin_name} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [[[$block findInst $inst_name] findITerm $pin_name] getAvgXY] found x y
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

proc block_layers {layers x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  foreach name $layers {
    odb::dbObstruction_create $block [$tech findLayer $name] [expr {round(min($x0, $x1) * $dbu)}] \
      [expr {round(min($y0, $y1) * $dbu)}] [expr {round(max($x0, $x1) * $dbu)}] [expr {round(max($y0, $y1) * $dbu)}]
  }
}

# Routing blockages below M6 along the H's wires keep them on M6 and M7: the detailed router left the
# trunk's M7 guide for M5 (run 32) and took the short tap nets to M2 to M4. Each blockage stops
# corridor_window short of the pins, where the via stacks come down. Along the trunk M5 is blocked
# corridor_half to either side and M3 only trunk_m3_half, since M3 over the cells is their pin access:
# bands of 1 um on M3 along the trunk and the legs left the router with 3,805 markers after its third
# pass, against 593 without any (run 31). The legs stayed on M7 without blockages (run 32). The crossbar blocks M4, and the strip between the rows' ends and a slice, which holds no
# cell, is blocked on M2 to M5 up to a short stub at the slice's M4 pin.
proc block_tree_corridors {} {
  global corridor_window corridor_half trunk_m3_half
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set w $corridor_window
  set h $corridor_half
  set count [llength [$block getObstructions]]

  # trunk, from the root up to the centre
  lassign [pin_centre htree_root Y] root_x root_y
  lassign [pin_centre htree_centre A] centre_x centre_y
  foreach {layer half} [list M5 $h M3 $trunk_m3_half] {
    block_layers $layer [expr {min($root_x, $centre_x) - $half}] [expr {$root_y + $w}] \
      [expr {max($root_x, $centre_x) + $half}] [expr {$centre_y - $w}]
  }

  # crossbar, either side of the centre's output
  lassign [pin_centre htree_centre Y] middle_x middle_y
  foreach side {west east} {
    lassign [pin_centre htree_$side A] x y
    set towards [expr {$x < $middle_x ? 1 : -1}]
    block_layers M4 [expr {$x + $towards * $w}] [expr {$y - $h}] [expr {$middle_x - $towards * $w}] [expr {$y + $h}]
  }

  # crossbar on one M6 track: M6 is blocked on both sides of the track nearest the centre's output,
  # a spacing of the tree's rule away from the crossbar's wire, so that its halves and the centre's
  # stack cannot land on different tracks, whose change needs a jog on M5 or M7 (run 65)
  set m6 [[ord::get_db_tech] findLayer M6]
  set tracks [[$block findTrackGrid $m6] getGridY]
  set target [expr {round($middle_y * $dbu)}]
  set track [lindex [lsort -integer -index 1 [lmap t $tracks {list $t [expr {abs($t - $target)}]}]] 0 0]
  set track [expr {$track / double($dbu)}]
  set half_wire [expr {3 * [$m6 getWidth] / 2.0 / $dbu}]
  set space [expr {3 * [$m6 getSpacing] / double($dbu)}]
  lassign [pin_centre htree_west A] west_x west_y
  lassign [pin_centre htree_east A] east_x east_y
  foreach {x0 x1} [list [expr {$west_x + $w}] [expr {$middle_x - $w}] [expr {$middle_x + $w}] [expr {$east_x - $w}]] {
    block_layers M6 $x0 [expr {$track - $half_wire - $space - 0.5}] $x1 [expr {$track - $half_wire - $space}]
    block_layers M6 $x0 [expr {$track + $half_wire + $space}] $x1 [expr {$track + $half_wire + $space + 0.5}]
  }
  puts [format "route: crossbar held to the M6 track at %.3f um" $track]

  # tap nets: the strip from the rows' end to each slice
  foreach inst [$block getInsts] {
    if {![regexp {^htree_tap_\d+$} [$inst getName]]} continue
    lassign [pin_centre [$inst getName] A] tap_x tap_y
    set slice_pin [lindex [lmap iterm [[[$inst findITerm Y] getNet] getITerms] \
      {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}] 0]
    set box [[$slice_pin getInst] getBBox]
    lassign [$slice_pin getAvgXY] found pin_x pin_y
    set pin_y [expr {$pin_y / double($dbu)}]
    set slice_edge [expr {($tap_x < [expr {$pin_x / double($dbu)}] ? [$box xMin] : [$box xMax]) / double($dbu)}]
    lassign [row_span $tap_y $centre_x] row_start row_end
    set row_edge [expr {$tap_x < $slice_edge ? $row_end : $row_start}]
    set towards [expr {$slice_edge > $row_edge ? 1 : -1}]
    block_layers {M2 M3} $row_edge [expr {$pin_y - $h}] $slice_edge [expr {$pin_y + $h}]
    block_layers {M4 M5} $row_edge [expr {$pin_y - $h}] [expr {$slice_edge - $towards * 0.4}] [expr {$pin_y + $h}]
  }
  puts "route: [expr {[llength [$block getObstructions]] - $count}] blockages along the H"
}

# legs' distance from the taps: the first, from tap_inset on, that keeps both legs' M7 wires
# clearance away from the M7 supply straps, which stand at the same pitch over the whole die
proc leg_inset {west_tap east_tap clearance} {
  global tap_inset
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
          lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        }
      }
    }
  }
  for {set inset $tap_inset} {$inset < $tap_inset + 10} {set inset [expr {$inset + 0.054}]} {
    set clear 1
    foreach x [list [expr {$west_tap + $inset}] [expr {$east_tap - $inset}]] {
      foreach strap $straps {
        if {$x > [lindex $strap 0] - $clearance && $x < [lindex $strap 1] + $clearance} { set clear 0 }
      }
    }
    if {$clear} { return $inset }
  }
  error "no leg position clear of the M7 straps"
}

# a group's delay line: count buffers in series between its source net and its root, the first trims
# of them in the slower flavour, placed at the root, so that the long wire from the source stays on
# the feeder's strong buffer
proc set_delay_line {group count trims} {
  global group_sources delay_buffer trim_buffer
  set block [ord::get_db_block]
  set root [string range $group [string length clknet_] end]
  foreach inst [$block getInsts] {
    if {![string match htree_delay_${root}_* [$inst getName]]} continue
    set net [[output_iterm $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set source [$block findNet [dict get $group_sources $group]]
  lassign [[$block findInst $root] getLocation] x y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  for {set stage 1} {$stage <= $count} {incr stage} {
    new_buffer htree_delay_${root}_$stage [expr {$stage <= $trims ? $trim_buffer : $delay_buffer}] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $source PLACED
    set source [tree_net htree_delay_${root}_$stage]
  }
  set root_in [input_iterm [$block findInst $root]]
  $root_in disconnect
  $root_in connect $source
}

# whole buffers and trims whose delay lies nearest to a delay (s), at most three trims
proc delay_setting {delay} {
  global delay_step trim_step
  set best {0 0}
  set best_error [expr {abs($delay)}]
  for {set count 1} {$count * $delay_step <= $delay + $delay_step} {incr count} {
    for {set trims 0} {$trims <= min(3, $count)} {incr trims} {
      set error [expr {abs($count * $delay_step + $trims * $trim_step - $delay)}]
      if {$error < $best_error - 1e-13} {
        set best [list $count $trims]
        set best_error $error
      }
    }
  }
  return $best
}

# The next setting of a group's delay line, which should move its arrival (s) to a target. A group
# keeps its setting, the delay that the setting stands for and the arrival that it gave; once a change
# has been measured, the ratio of the measured to the nominal change corrects the next one.
proc next_delay {state_name group now target} {
  global delay_step trim_step
  upvar $state_name state
  if {![dict exists $state $group]} { dict set state $group [list 0 0 0.0 1.0 {}] }
  lassign [dict get $state $group] count trims nominal scale before
  if {[llength $before]} {
    lassign $before nominal_before arrival_before
    if {abs($nominal - $nominal_before) > 1e-13} {
      set measured [expr {($now - $arrival_before) / ($nominal - $nominal_before)}]
      if {$measured > 0.5 && $measured < 2.0} { set scale $measured }
    }
  }
  lassign [delay_setting [expr {$nominal + ($target - $now) / $scale}]] new_count new_trims
  set new_nominal [expr {$new_count * $delay_step + $new_trims * $trim_step}]
  dict set state $group [list $new_count $new_trims $new_nominal $scale [list $nominal $now]]
  list $new_count $new_trims [expr {$new_count != $count || $new_trims != $trims}]
}

# the slices' clock tree paths at each corner (ps), earliest and latest register, from their Liberty views
proc slice_clock_paths {} {
  global block_views clock_pin
  set found {}
  dict for {corner view} [lindex $block_views 1] {
    set text [read [set channel [open $view]]]
    close $channel
    set start [string first "pin(\"$clock_pin\")" $text]
    if {$start < 0} { error "$view has no pin $clock_pin" }
    set text [string range $text $start end]
    set paths {}
    foreach side {min max} {
      if {![regexp "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)" \
            $text -> value]} {
        error "$view gives no $side clock tree path for $clock_pin"
      }
      lappend paths $value
    }
    dict set found $corner $paths
  }
  return $found
}

# the slices' clock latency at each corner (ps): midway between the earliest and the latest register
proc slice_clock_latency {} {
  set latency {}
  dict for {corner paths} [slice_clock_paths] {
    dict set latency $corner [expr {([lindex $paths 0] + [lindex $paths 1]) / 2}]
  }
  return $latency
}

# the slices' latest register (ps): the view's path, and at SS not below the flat figure
proc slice_latest_path {corner} {
  global slice_latest
  set latest [lindex [dict get [slice_clock_paths] $corner] 1]
  if {$corner eq "slow"} { set latest [expr {max($latest, $slice_latest * 1e12)}] }
  return $latest
}

# the group root above a register's clock pin, found by walking up its clock nets
proc group_above {iterm groups} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[$net getName] in $groups} { return [$net getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set input [input_iterm [$driver getInst]]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# clock arrivals (s): {taps {slice {corner t}} groups {group {corner {t ...}}} spine {corner {t ...}}}
proc tree_arrivals {groups} {
  global clock_pin
  set block [ord::get_db_block]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set spine {}
  set members {}
  dict for {pin corners} [dict get $latencies $clock_pin] {
    set group [group_above [sta::sta_to_db_pin $pin] $groups]
    dict for {corner time} $corners {
      dict lappend spine $corner $time
      if {$group ne ""} { dict lappend members "$group $corner" $time }
    }
  }
  set found [dict create taps {} groups {} spine $spine]
  dict for {key times} $members {
    dict set found groups {*}$key $times
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins [$inst getName]/$clock_pin]
    set vertex [lindex [$pin vertices] 0]
    dict set found taps [$inst getName] [dict get [::clock_arrival::at_vertex $vertex rise] $clock_pin]
  }
  return $found
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc tap_mean {arrivals corner} {
  mean [lmap {slice corners} [dict get $arrivals taps] {dict get $corners $corner}]
}

# the clock gate above a register's clock pin, or NULL
proc gate_above {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} { return $inst }
    set input [input_iterm $inst]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return NULL
}

# the tree builder's buffers below a net, level by level: {first-level buffers} {deeper buffers}
proc subtree_levels {net} {
  set first {}
  set deeper {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match clkbuf_* [$inst getName]]} continue
    lappend first $inst
    lassign [subtree_levels [[output_iterm $inst] getNet]] below more
    lappend deeper {*}$below {*}$more
  }
  list $first $deeper
}

# each gate's registers' mean arrival at the slow corner (s), and each group's mean: {gates groups}
proc gate_means {groups} {
  global clock_pin
  set gates {}
  set members {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock_pin] {
    set iterm [sta::sta_to_db_pin $pin]
    set group [group_above $iterm $groups]
    if {$group eq ""} continue
    dict lappend members $group [dict get $corners slow]
    set gate [gate_above $iterm]
    if {$gate ne "NULL"} { dict lappend gates [$gate getName] [dict get $corners slow] }
  }
  list [dict map {gate times} $gates {mean $times}] [dict map {group times} $members {mean $times}]
}

# Gated branches: the tree builder balances a gated group's tree to its gates' clock pins, not to the
# registers behind them, and a gate with fewer registers drives a lighter subtree of the same depth,
# so its registers came up to 12 ps early in a group (run record 74). Each gate's subtree takes the
# flavours, which share the footprint, that bring its registers' mean nearest to its group's mean:
# at SS an RVT first level adds about 7 ps and an SLVT one takes 3 ps off, and the deeper levels as
# much again. Every setting is measured on all gates at once, since one subtree's flavours hardly move
# another's registers, and a gate keeps the LVT flavour unless another setting comes 2 ps nearer.
proc balance_gates {groups} {
  global tree_buffers
  set block [ord::get_db_block]
  set base [lindex $tree_buffers end]
  set subtrees {}
  set gate_groups {}
  foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    if {$gated eq "NULL" || [$gated getNet] eq "NULL"} continue
    set group [group_above [$inst findITerm CLK] $groups]
    if {$group eq ""} continue
    lassign [subtree_levels [$gated getNet]] first deeper
    if {![llength $first]} continue
    dict set subtrees [$inst getName] [list $first $deeper]
    dict set gate_groups [$inst getName] $group
  }
  set settings {}
  foreach first {L SL R} {
    foreach deeper {L SL R} { lappend settings [list $first $deeper] }
  }
  set measured {}
  foreach setting $settings {
    lassign $setting first deeper
    dict for {gate levels} $subtrees {
      foreach inst [lindex $levels 0] { $inst swapMaster [[ord::get_db] findMaster [regsub {_L$} $base _$first]] }
      foreach inst [lindex $levels 1] { $inst swapMaster [[ord::get_db] findMaster [regsub {_L$} $base _$deeper]] }
    }
    estimate_parasitics -placement
    lassign [gate_means $groups] gate_times group_times
    if {$setting eq {L L}} { set targets $group_times }
    dict set measured $setting $gate_times
  }
  set moved 0
  dict for {gate levels} $subtrees {
    set target [dict get $targets [dict get $gate_groups $gate]]
    set best {L L}
    foreach setting $settings {
      set error [expr {abs([dict get $measured $setting $gate] - $target)}]
      if {$error < abs([dict get $measured $best $gate] - $target) - 2e-12} { set best $setting }
    }
    lassign $best first deeper
    foreach inst [lindex $levels 0] { $inst swapMaster [[ord::get_db] findMaster [regsub {_L$} $base _$first]] }
    foreach inst [lindex $levels 1] { $inst swapMaster [[ord::get_db] findMaster [regsub {_L$} $base _$deeper]] }
    if {$best ne {L L}} { incr moved }
    puts [format "htree: gate %s, subtree %s then %s, %.1f ps from its group's mean, %.1f ps before" $gate $first $deeper \
      [expr {([dict get $measured $best $gate] - $target) * 1e12}] [expr {([dict get $measured {L L} $gate] - $target) * 1e12}]]
  }
  puts "htree: [dict size $subtrees] gated subtrees, $moved in other flavours"
}

# Delay lines: each group's mean arrival at the slow corner is brought to the taps' mean plus the
# slice's latency. The new buffers are legalised before each estimate, since legalisation alone
# moved a group's arrival by up to 5 ps.
proc balance_groups {groups latency} {
  set state {}
  for {set round 1} {$round <= 6} {incr round} {
    if {$round > 1} { detailed_placement }
    estimate_parasitics -placement
    set arrivals [tree_arrivals $groups]
    set target [expr {[tap_mean $arrivals slow] + [dict get $latency slow] * 1e-12}]
    set changed 0
    foreach group $groups {
      if {![dict exists $arrivals groups $group slow]} continue
      set now [mean [dict get $arrivals groups $group slow]]
      lassign [next_delay state $group $now $target] count trims change
      puts [format "htree: round %d, %s at %.1f ps against %.1f ps, delay line %d with %d trimmed" \
        $round $group [expr {$now * 1e12}] [expr {$target * 1e12}] $count $trims]
      if {$change} {
        set_delay_line $group $count $trims
        set changed 1
      }
    }
    if {!$changed} break
  }
}

# the spine's registers on a path from an input port or to an output port, by name
proc port_registers {} {
  set found {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set found [get_full_name [get_cells -of_objects [$path pin]]] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set found [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
  }
  return $found
}

# Port skew as sign-off measures it: the largest distance (ps) of a port register's clock arrival,
# midway between early and late, from the mean over the spine's registers. Returns the skew, the
# register's pin, its arrival, the mean and the number of port registers on the clock.
proc port_skew {ports corner} {
  global clock_pin
  set times {}
  set port_times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock_pin] {
    set time [expr {[dict get $corners $corner] * 1e12}]
    lappend times $time
    if {[dict exists $ports [get_full_name [get_cells -of_objects $pin]]]} { lappend port_times [list [get_full_name $pin] $time] }
  }
  set mean [mean $times]
  set worst {0.0 - 0.0}
  foreach entry $port_times {
    lassign $entry pin time
    if {abs($time - $mean) > [lindex $worst 0]} { set worst [list [expr {abs($time - $mean)}] $pin $time] }
  }
  list {*}$worst $mean [llength $port_times]
}

# The flat skew runs from the earliest tap plus the slices' earliest register to the latest tap plus their
# latest, with the spine's registers. A figures file, when named, gets each figure with its limit.
proc report_tree_arrivals {stage latency groups {figures_file ""}} {
  global insertion_target
  set arrivals [tree_arrivals $groups]
  set paths [slice_clock_paths]
  set ports [port_registers]
  set figures {}
  foreach corner {slow fast} {
    set taps [lmap {slice corners} [dict get $arrivals taps] {expr {[dict get $corners $corner] * 1e12}}]
    set first [tcl::mathfunc::min {*}$taps]
    set last [tcl::mathfunc::max {*}$taps]
    puts [format "%s: %s tap arrivals %s ps, spread %.1f ps" $stage $corner \
      [join [lmap {slice corners} [dict get $arrivals taps] {format "%s %.1f" $slice [expr {[dict get $corners $corner] * 1e12}]}] ", "] \
      [expr {$last - $first}]]
    set slice_insertion [expr {[mean $taps] + [dict get $latency $corner]}]
    set latest_path [slice_latest_path $corner]
    set latest [expr {$last + $latest_path}]
    set earliest [expr {$first + [lindex [dict get $paths $corner] 0]}]
    set spine [lmap time [dict get $arrivals spine $corner] {expr {$time * 1e12}}]
    puts [format "%s: %s insertion at the slices' latest register %.1f ps (tap %.1f ps, slice %.1f ps), slices' mean %.1f ps" \
      $stage $corner $latest $last $latest_path $slice_insertion]
    puts [format "%s: %s spine registers mean %.1f, earliest %.1f, latest %.1f ps" $stage $corner \
      [mean $spine] [tcl::mathfunc::min {*}$spine] [tcl::mathfunc::max {*}$spine]]
    set flat_skew [expr {max($latest, [tcl::mathfunc::max {*}$spine]) - min($earliest, [tcl::mathfunc::min {*}$spine])}]
    puts [format "%s: %s flat skew %.1f ps, from %.1f to %.1f ps" $stage $corner $flat_skew \
      [expr {min($earliest, [tcl::mathfunc::min {*}$spine])}] [expr {max($latest, [tcl::mathfunc::max {*}$spine])}]]
    set view_low [expr {min($earliest, [tcl::mathfunc::min {*}$spine])}]
    set view_high [expr {max($last + [lindex [dict get $paths $corner] 1], [tcl::mathfunc::max {*}$spine])}]
    puts [format "%s: %s skew with the slices' latest register by their views %.1f ps, from %.1f to %.1f ps" \
      $stage $corner [expr {$view_high - $view_low}] $view_low $view_high]
    lassign [port_skew $ports $corner] skew pin time mean count
    puts [format "%s: %s port skew %.1f ps over %d port registers, %s at %.1f ps against the spine's mean %.1f ps" \
      $stage $corner $skew $count $pin $time $mean]
    dict for {group corners} [dict get $arrivals groups] {
      set times [lmap time [dict get $corners $corner] {expr {$time * 1e12}}]
      puts [format "%s: %s group %s, %d registers, mean %.1f, earliest %.1f, latest %.1f ps" $stage $corner $group \
        [llength $times] [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    lappend figures [list tap_spread $corner [expr {$last - $first}] 20.0]
    lappend figures [list flat_skew $corner $flat_skew 100.0]
    if {$corner eq "slow"} {
      lappend figures [list insertion $corner $latest [expr {$insertion_target * 1e12}]]
    }
  }
  if {$figures_file ne ""} {
    set channel [open $figures_file w]
    foreach figure $figures {
      puts $channel [format "%s %s %.1f %.1f" {*}$figure]
    }
    close $channel
  }
  return $figures
}
