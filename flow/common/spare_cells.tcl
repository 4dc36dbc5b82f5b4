source [file dirname [info script]]/libraries.tcl
open_stage 02_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# keep-outs: placement blockages (the register files' column at the slice, the trunk's strip at the
# top), every macro with its halo, and at the top a clearance round each point where the H-tree
# stage places a buffer
set keep_outs {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo_x [expr {round($macro_halo * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set clock_points {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  set clock_term [$inst findITerm $clock_pin]
  if {$clock_term ne "NULL"} {
    lassign [$clock_term getAvgXY] found x y
    lappend clock_points [list $x $y]
  }
}

# The H-tree stage puts its buffers at each slice's clock pin, at the centre between the pins and at
# the spine's edges on the centre's height, each on the nearest free sites. A spare group there
# would push a buffer off its place and the tree off its symmetry.
if {[llength $clock_points] > 1} {
  set xs [lmap point $clock_points {lindex $point 0}]
  set ys [lmap point $clock_points {lindex $point 1}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set tree_points $clock_points
  foreach x [lsort -unique $xs] { lappend tree_points [list $x $centre_y] }
  lappend tree_points [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] $centre_y]
  set clearance [expr {round($spare_tree_clearance * $dbu)}]
  foreach point $tree_points {
    lassign $point x y
    lappend keep_outs [list [expr {$x - $clearance}] [expr {$y - $clearance}] [expr {$x + $clearance}] [expr {$y + $clearance}]]
  }
}

# cells already placed: taps at both levels
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  lappend placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# rows by height, each with its segments
set site_width 0
set row_height 0
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] $row
  set site_width [$row getSpacing]
  set row_height [[$row getSite] getHeight]
}
set row_ys [lsort -integer [dict keys $rows_at]]
set row_xs [concat {*}[lmap row [$block getRows] {list [[$row getBBox] xMin] [[$row getBBox] xMax]}]]
set rows_box [list [tcl::mathfunc::min {*}$row_xs] [lindex $row_ys 0] [tcl::mathfunc::max {*}$row_xs] [expr {[lindex $row_ys end] + $row_height}]]

# one group: its tie cells, then its cells, in a block one group width wide, row after row
set group_width [expr {round($spare_group_width * $dbu)}]
set layout {}
set x 0
set line 0
set cells [list tielo $spare_tie_low 1 {} low tiehi $spare_tie_high 1 {} high]
foreach {kind master_name count tie} $spare_mix {
  lappend cells $kind $master_name $count $tie {}
}
foreach {kind master_name count input output} $cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "spare cells: no master $master_name" }
  for {set index 0} {$index < $count} {incr index} {
    if {$x > 0 && $x + [$master getWidth] > $group_width} {
      set x 0
      incr line
    }
    lappend layout [list [expr {$count > 1 ? "${kind}_$index" : $kind}] $master $input $output $x $line]
    incr x [$master getWidth]
  }
}
set group_lines [expr {$line + 1}]

# the cells' boxes for a group whose lower left corner sits at a site of row index, or {} where a
# cell would leave the rows, enter a keep-out or overlap a placed cell
proc group_boxes {row_index x obstacles} {
  global layout row_ys rows_at row_height
  set boxes {}
  foreach cell $layout {
    lassign $cell name master input output offset line
    set y [lindex $row_ys [expr {$row_index + $line}]]
    if {$y eq ""} { return {} }
    set box [list [expr {$x + $offset}] $y [expr {$x + $offset + [$master getWidth]}] [expr {$y + $row_height}]]
    set row ""
    foreach candidate [dict get $rows_at $y] {
      set row_box [$candidate getBBox]
      if {[lindex $box 0] >= [$row_box xMin] && [lindex $box 2] <= [$row_box xMax]} { set row $candidate }
    }
    if {$row eq ""} { return {} }
    foreach obstacle $obstacles {
      if {[overlaps $box $obstacle]} { return {} }
    }
    lappend boxes [list $name $master $input $output $box [$row getOrient]]
  }
  return $boxes
}

# group centres in a regular grid over the rows; a group that meets a keep-out or a placed cell
# moves to the nearest free spot
lassign $spare_grid columns grid_rows
lassign $rows_box rows_x0 rows_y0 rows_x1 rows_y1
set search [expr {round($spare_search * $dbu)}]
set offsets {}
for {set dy [expr {-int($search / $row_height)}]} {$dy * $row_height <= $search} {incr dy} {
  for {set dx [expr {-$search / $site_width}]} {$dx * $site_width <= $search} {incr dx 2} {
    lappend offsets [list [expr {abs($dx * $site_width) + abs($dy * $row_height)}] $dx $dy]
  }
}
set offsets [lsort -integer -index 0 $offsets]

# Spare flops take the clock: sign-off's timing wants a clock at every register, and the tree builder
# hangs them on its leaves like any register. It moves their clock pins, which a do-not-touch instance
# refuses, so the tree stages mark the flops once the tree is built.
set clock [[$block findBTerm $clock_pin] getNet]
set centres {}
set spare_objects {}
set spare_count 0
set spare_area 0.0
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set group spare_${column}_$row
    set target_x [expr {$rows_x0 + ($column + 0.5) * ($rows_x1 - $rows_x0) / $columns - $group_width / 2}]
    set target_y [expr {$rows_y0 + ($row + 0.5) * ($rows_y1 - $rows_y0) / $grid_rows - $group_lines * $row_height / 2}]
    set base_row [expr {max(0, [lsearch -sorted -integer -bisect $row_ys [expr {round($target_y)}]])}]
    set origin [lindex [[lindex [dict get $rows_at [lindex $row_ys $base_row]] 0] getOrigin] 0]
    set base_x [expr {$origin + round(($target_x - $origin) / double($site_width)) * $site_width}]

    # only the obstacles within reach of the search
    set reach [list [expr {$base_x - $search}] [expr {[lindex $row_ys $base_row] - $search}] \
      [expr {$base_x + $group_width + $search}] [expr {[lindex $row_ys $base_row] + ($group_lines * $row_height) + $search}]]
    set obstacles [lmap box [concat $keep_outs $placed] {expr {[overlaps $box $reach] ? $box : [continue]}}]
    set boxes {}
    foreach offset $offsets {
      lassign $offset - dx dy
      set boxes [group_boxes [expr {$base_row + $dy}] [expr {$base_x + $dx * $site_width}] $obstacles]
      if {[llength $boxes]} break
    }
    if {![llength $boxes]} { error "spare cells: no free place for $group within $spare_search um of its grid point" }

    # each input on its group's tie net, the outputs left open
    set ties [dict create low [odb::dbNet_create $block ${group}_low] high [odb::dbNet_create $block ${group}_high]]
    foreach entry $boxes {
      lassign $entry name master input output box orientation
      set inst [odb::dbInst_create $block $master ${group}_$name]
      $inst setOrient $orientation
      $inst setLocation [lindex $box 0] [lindex $box 1]
      $inst setPlacementStatus FIRM
      set clocked 0
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect $clock
          set clocked 1
        } elseif {$input ne "" && [$iterm isInputSignal]} {
          $iterm connect [dict get $ties $input]
        } elseif {$output ne "" && [$iterm isOutputSignal]} {
          $iterm connect [dict get $ties $output]
        }
      }
      if {!$clocked} { lappend spare_objects $inst }
      lappend placed $box
      incr spare_count
      set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
    lappend spare_objects {*}[dict values $ties]

    set xs [concat {*}[lmap entry $boxes {list [lindex $entry 4 0] [lindex $entry 4 2]}]]
    set ys [concat {*}[lmap entry $boxes {list [lindex $entry 4 1] [lindex $entry 4 3]}]]
    set first [lindex $boxes 0 4]
    lappend centres [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    puts [format "spare cells: %s at (%.3f, %.3f)" $group [expr {[lindex $first 0] / double($dbu)}] \
      [expr {[lindex $first 1] / double($dbu)}]]
  }
}

# the farthest site of any row from the nearest group's centre, along the rows and across them
set farthest 0
set farthest_at {}
set step [expr {round(1.0 * $dbu)}]
foreach y $row_ys {
  foreach row [dict get $rows_at $y] {
    set box [$row getBBox]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
      set nearest 1e12
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$distance < $nearest} { set nearest $distance }
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_at [list $x $y]
      }
    }
  }
}
puts [format "spare cells: %d groups, %d cells, %.2f um2; farthest site %.1f um from a group (Manhattan), at (%.1f, %.1f)" \
  [llength $centres] $spare_count $spare_area [expr {$farthest / double($dbu)}] \
  [expr {[lindex $farthest_at 0] / double($dbu)}] [expr {[lindex $farthest_at 1] / double($dbu)}]]

# BLOCK_ID's revision tie cells at the top, the unloaded ones too, stay for metal-only changes like the
# spares. global_connect passes over a do-not-touch instance, so the supplies are joined first.
set revision_cells [lmap inst [$block getInsts] {expr {[string match *u_revision.* [$inst getName]] ? $inst : [continue]}}]
if {[llength $revision_cells] != ($::env(FLOW_LEVEL) eq "clownfish_gs" ? 16 : 0)} {
  error "expected 16 revision tie cells at the top and none in a slice, found [llength $revision_cells]"
}
global_connect
foreach object [concat $spare_objects $revision_cells] { $object setDoNotTouch 1 }
write_db $::env(FLOW_RESULTS)/02_spare_cells.odb
