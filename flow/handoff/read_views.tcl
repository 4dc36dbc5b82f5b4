set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(FLOW_LEVEL)
set folder $::env(HANDOFF)/$level
source [file dirname [info script]]/../$level/settings.tcl

proc fail {text} {
  puts "handoff: FAIL $text"
}

# abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $folder/$level.lef
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $level]
if {$master eq "NULL"} {
  fail "$level.lef holds no macro $level"
  puts "handoff: done"
  exit
}
set dbu [$tech getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "handoff: %s abstract %.3f x %.3f um, class %s, %d pins" $level \
  [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] [$master getType] [llength [$master getMTerms]]]
if {[$master getType] ne "BLOCK"} { fail "$level is of class [$master getType], not BLOCK" }

# signal pins on their edge and layer
# A slice has one pin edge. At the top each pin group names its own end, and a pin belongs to
# the first group that names it.
proc pin_side {name} {
  global pin_edge pin_groups
  if {[llength $pin_edge] == 1} { return $pin_edge }
  foreach {group side patterns} $pin_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $side }
    }
  }
  return ""
}

proc on_side {box side} {
  global width height
  switch $side {
    west { return [expr {[$box xMin] == 0}] }
    east { return [expr {[$box xMax] == $width}] }
    south { return [expr {[$box yMin] == 0}] }
    north { return [expr {[$box yMax] == $height}] }
  }
  return 0
}

# supply pins on the supply pin layer, and nothing of them at or below the signal pins' layer
set routing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} { lappend routing [$layer getName] }
}
set signal_pins 0
set supply_layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
  if {![llength $boxes]} { fail "pin $name has no shape" }
  if {[$mterm getSigType] in {POWER GROUND}} {
    set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
    dict set supply_layers [$mterm getSigType] $layers
    if {$supply_pin_layer ni $layers} { fail "supply pin $name has no shape on $supply_pin_layer" }
    foreach layer $layers {
      if {[lsearch $routing $layer] <= [lsearch $routing $pin_layer]} { fail "supply pin $name has a shape on $layer" }
    }
    continue
  }
  incr signal_pins
  set side [pin_side $name]
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {$layer ne $pin_layer} { fail "pin $name is on $layer, not $pin_layer" }
    if {![on_side $box $side]} { fail "pin $name is not on the $side edge" }
  }
}
foreach type {POWER GROUND} {
  if {![dict exists $supply_layers $type]} { fail "no $type pin" }
}
puts "handoff: $level $signal_pins signal pins on $pin_edge ($pin_layer), supply pins on [lsort -unique [concat {*}[dict values $supply_layers]]]"

# obstructions on every routing layer up to the level's top one, and no metal above its supply pins
set highest [lindex $routing [expr {max([lsearch $routing $max_routing_layer], [lsearch $routing $supply_pin_layer])}]]
set blocked [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
foreach layer [lrange $routing 0 [lsearch $routing $max_routing_layer]] {
  if {$layer ni $blocked} { fail "no obstruction on $layer" }
}
foreach layer [lrange $routing [expr {[lsearch $routing $highest] + 1}] end] {
  if {$layer in $blocked} { fail "obstruction on $layer, above $highest" }
}
puts "handoff: $level obstructions on [join [lmap layer $routing {expr {$layer in $blocked ? $layer : [continue]}}] { }]"

# timing models: each corner's cell has the abstract's signal pins
foreach corner {slow typical fast} {
  set file $folder/${level}_$corner.lib
  read_liberty $file
  set cell [get_lib_cells -quiet ${level}_$corner/$level]
  if {$cell eq ""} {
    fail "${level}_$corner.lib holds no cell $level"
    continue
  }
  set missing {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$cell find_liberty_port [$mterm getName]] eq "NULL"} { lappend missing [$mterm getName] }
  }
  if {[llength $missing]} { fail "${level}_$corner.lib lacks [llength $missing] pins of the abstract, first [lindex $missing 0]" }
  puts "handoff: ${level}_$corner.lib read, [expr {$signal_pins - [llength $missing]}] of $signal_pins pins"
}
puts "handoff: done"
