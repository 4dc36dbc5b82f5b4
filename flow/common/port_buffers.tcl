# port buffers: one beside each pin of a port that switches
# buffer_ports skips inputs under case analysis (scan_en, test_mode, scan_in*), so those get
# insert_buffer. A port without a load or driven by a tie cell does not switch and keeps none.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set port_buffer_cell BUFx2_ASAP7_75t_R
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]

set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

set index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
  if {[$net getSigType] in {POWER GROUND}} continue
  set loads [$net getITerms]
  if {![llength $loads]} continue
  set buffered 1
  foreach iterm $loads {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]] || [llength $loads] > 1} { set buffered 0 }
  }
  if {$buffered} continue
  insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell \
    -buffer_name port_buffer_[incr index] -net_name port_net_$index
}

# each new buffer starts at its pin, moved inward by a few sites; legalization takes it from there
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set inset [expr {round(1.0 * $dbu)}]
set placed 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  set pin ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} { set pin [lindex [$net getBTerms] 0] }
  }
  if {$pin eq ""} { error "port buffer [$inst getName] meets no port" }
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {min($x - [$die xMin], [$die xMax] - $x) <= min($y - [$die yMin], [$die yMax] - $y)} {
    set x [expr {$x < $centre_x ? $x + $inset : $x - $inset - [[$inst getMaster] getWidth]}]
  } else {
    set y [expr {$y < $centre_y ? $y + $inset : $y - $inset - [[$inst getMaster] getHeight]}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr placed
}
puts "port buffers: $placed placed beside their pins, $index of them on inputs under case analysis"
