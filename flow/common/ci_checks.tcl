# The placed database must be fully constrained in every mode, its macros legal and its supplies
# connected. Every failure is listed, and the session exits with an error if there is any.
source [file dirname [info script]]/libraries.tcl
set stage $::env(FLOW_STAGE)
read_db $::env(FLOW_RESULTS)/$stage.odb
source $platform/setRC.tcl
set failures {}

# constraints: every command matches something, so no warning while reading
set mode $::env(FLOW_MODE)
set ::sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "$level_dir/$mode.sdc"}]
with_output_to_variable messages { set ::sdc_failed [catch {read_sdc $::sdc_file} ::sdc_message] }
if {$::sdc_failed} { lappend failures "$mode.sdc: $::sdc_message" }
foreach line [split $messages \n] {
  if {[regexp {WARNING|ERROR|Error|Warning} $line]} { lappend failures "$mode.sdc: $line" }
}

# In the functional mode no endpoint, input or output is left unconstrained. In shift mode the
# clock gates' SE is held at 1, where OpenSTA passes no clock edge, so that mode is not asked.
if {$mode eq "func"} {
  with_output_to_variable setup_report { check_setup -verbose }
  foreach line [split $setup_report \n] {
    if {[string trim $line] ne ""} { lappend failures "check_setup: $line" }
  }
  with_output_to_variable unconstrained { report_checks -unconstrained -path_delay max -format end -group_path_count 1000 }
  foreach line [split $unconstrained \n] {
    if {[regexp {unconstrained} $line]} { lappend failures "unconstrained: $line" }
  }
}

# macros: placed and fixed, inside the core, on the grid, in the planned orientation, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro $name is not fixed ([$inst getPlacementStatus])" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni $macro_orientation} { lappend failures "macro $name is in orientation [$inst getOrient]" }
  foreach other $macros {
    if {$other eq $inst} continue
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# supplies: every supply pin on its net, and each net one connected grid
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { incr open_supplies }
  }
}
if {$open_supplies} { lappend failures "$open_supplies supply pins are not on a supply net of their kind" }
# cells are not on their rows before detailed placement, so the grid is judged as floorplanned
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend failures "grid $net: $message" }
}

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
  puts "ci checks: [llength $failures] failures"
  exit 1
}
puts "ci checks: constraints, macros and supplies pass"
