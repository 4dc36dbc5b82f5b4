read_db $::env(PICTURE_DB)

set block [ord::get_db_block]

# a spare that a metal-only change used drives a load from its output, as in the hand-off's spare list;
# the tie cells drive the other spares' inputs and are never counted
proc spare_used {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} { return 1 }
  }
  return 0
}
set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  set name [$master getName]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match spare_* [$inst getName]]} {
    set kind [expr {![string match TIE* $name] && [spare_used $inst] ? "used" : "spare"}]
  } elseif {[string match *TAP* $name] || [string match *FILL* $name] || [string match *DECAP* $name]} {
    set kind physical
  } elseif {[$master isSequential]} {
    set kind register
  } else {
    set kind logic
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
