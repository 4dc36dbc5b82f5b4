source [file dirname [info script]]/../common/libraries.tcl
set mode $::env(ECO_MODE)
set results $::env(FLOW_RESULTS)

# Worst slack in ps through each pin that a metal-only change connected, at both corners, in one mode: the
# pins of each spare that it used and each pin that it moved. The parasitics are the stage's own.
read_db $results/final.odb
prepare_timing $level_dir/$mode.sdc
foreach corner {slow fast} {
  set spef [expr {[file exists $results/final_$corner.spef] ? "$results/final_$corner.spef" : "$results/final.spef"}]
  read_spef -corner $corner $spef
}

proc cell_of {name} {
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  if {$cell eq ""} { error "eco paths: no cell $name" }
  return $cell
}

proc pin_of {name pin_name} {
  foreach pin [get_pins -of_objects [cell_of $name]] {
    if {[get_property $pin lib_pin_name] eq $pin_name} { return $pin }
  }
  error "eco paths: no pin $pin_name on $name"
}

# the spares in use and the moved pins, from the stage's own files
set pins {}
set channel [open $results/spares_used.txt]
while {[gets $channel line] >= 0} {
  lassign $line added spare
  foreach pin [get_pins -of_objects [cell_of $spare]] {
    if {[get_property $pin direction] in {input output}} { lappend pins [list $added $pin] }
  }
}
close $channel
set channel [open $results/change.txt]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "connect"} { lappend pins [list moved [pin_of [lindex $line 1] [lindex $line 2]]] }
}
close $channel

proc slack_through {pin corner side} {
  set ends [find_timing_paths -through $pin -path_delay $side -scenes $corner -group_path_count 1]
  if {![llength $ends]} { return "" }
  return [get_property [lindex $ends 0] slack]
}

set out [open $results/reports/eco_paths_$mode.txt w]
puts $out [format "%-28s %-56s %9s %9s %9s %9s" cell pin setup_ss hold_ss setup_ff hold_ff]
set worst {}
foreach entry $pins {
  lassign $entry added pin
  set row {}
  foreach {corner side key} {slow max setup_ss slow min hold_ss fast max setup_ff fast min hold_ff} {
    set slack [slack_through $pin $corner $side]
    lappend row [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
    if {$slack ne "" && (![dict exists $worst $key] || $slack < [dict get $worst $key])} { dict set worst $key $slack }
  }
  puts $out [format "%-28s %-56s %9s %9s %9s %9s" $added [get_full_name $pin] {*}$row]
}
close $out
foreach key {setup_ss hold_ss setup_ff hold_ff} {
  if {![dict exists $worst $key]} { error "eco paths: no timed path through the changed pins for $key in $mode" }
  puts [format "eco paths: %s %s worst %.1f ps through %d changed pins" $mode $key [dict get $worst $key] [llength $pins]]
}
