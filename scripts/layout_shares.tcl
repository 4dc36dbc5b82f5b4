set level $::env(SHARES_LEVEL)
read_db $::env(SHARES_DB)
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
foreach case [expr {[info exists ::env(SHARES_CASE)] ? $::env(SHARES_CASE) : {}}] {
  puts "note: bad case $case applied to the database in memory"
  source $case
}
if {[$block getName] ne $level} {
  error "$::env(SHARES_DB) holds [$block getName], not $level"
}

set failed 0
proc figure {name value limit relation unit} {
  set met [dict get [list below [expr {$value < $limit}] max [expr {$value <= $limit}] \
    within [expr {abs($value - $limit) <= 1.0}]] $relation]
  set bound [dict get {below "limit under" max "limit at most" within "within 1.00 of"} $relation]
  puts [format "%-4s %-13s %-18s %8.2f %s (%s %.2f %s)" \
    [expr {$met ? "pass" : "FAIL"}] $::level $name $value $unit $bound $limit $unit]
  if {!$met} { incr ::failed }
}

# standard cells: macros, fill, decaps and taps left out
set macros {}
set placed_area 0.0
set cell_area 0.0
set cell_count 0
set hold_area 0.0
set hold_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isFiller] || [$master getType] eq "CORE_SPACER"} continue
  set placed_area [expr {$placed_area + $area}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP}
      || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
  if {[string match *_SL [$master getName]]} { incr slvt_count }
}
if {!$cell_count} { error "$::env(SHARES_DB) holds no standard cell" }
puts [format "note: %s: %d cells, %.1f um2, %d hold buffers, %d SLVT cells, %d macros" \
  $level $cell_count $cell_area $hold_count $slvt_count [llength $macros]]

# hold buffers and SLVT
figure hold_buffer_area [expr {100.0 * $hold_area / $cell_area}] 8.0 below %
figure slvt_cells [expr {100.0 * $slvt_count / $cell_count}] 35.0 max %

# slice utilization: cells, taps and macros over the core, as the floorplan sizes it, held
# within a point of the specification's 56% so that the outline stays at its die cost
if {$level eq "message_slice"} {
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  set macro_area 0.0
  foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [$box getDX] * double([$box getDY]) / ($dbu * $dbu)}]
  }
  puts [format "note: %s: core %.1f um2, cells and taps %.1f um2, macros %.1f um2" \
    $level $core_area $placed_area $macro_area]
  figure utilization [expr {100.0 * ($placed_area + $macro_area) / $core_area}] 56.0 within %
}

# channels between the north and the south slice on each side of the spine
if {$level eq "clownfish_gs"} {
  set boxes {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "message_slice"} continue
    set box [$inst getBBox]
    dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[lsort [dict keys $boxes]] ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
    error "the top holds the slices '[dict keys $boxes]', not u_slice0 to u_slice3"
  }
  foreach {side south north} {east u_slice0 u_slice1 west u_slice2 u_slice3} {
    lassign [dict get $boxes $south] south_x0 south_y0 south_x1 south_y1
    lassign [dict get $boxes $north] north_x0 north_y0 north_x1 north_y1
    if {$north_y0 < $south_y1 || $north_x1 <= $south_x0 || $north_x0 >= $south_x1} {
      error "$north does not stand north of $south"
    }
    figure channel_$side [expr {($north_y0 - $south_y1) / double($dbu)}] 12.0 max um
  }
}
if {$failed} {
  puts "shares: $level FAIL, $failed figures over their limits"
  exit 1
}
puts "shares: $level PASS"
