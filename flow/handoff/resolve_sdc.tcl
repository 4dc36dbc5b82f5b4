source [file dirname [info script]]/../common/libraries.tcl
set mode $::env(HANDOFF_MODE)
set results $::env(HANDOFF_RESULTS)
set work $::env(FLOW_RESULTS)
set sdc flow/$design/$mode.sdc

# the final database with its parasitics, as the sign-off timing reads it
set ::clock_tree_built 1
read_db $results/final.odb
foreach corner $corners {
  set spef $results/final_$corner.spef
  if {![file exists $spef]} { set spef $results/final.spef }
  read_spef -corner $corner $spef
}

# arrival record
# The constraints ask the sign-off helper for the register nearest the mean clock arrival. Each
# answer is kept with the mean at every corner, so that the written file can name that register.
namespace eval ::handoff { variable arrivals {} }
proc ::handoff::record_arrivals {} {
  if {[info commands ::measured_mean_arrival] ne ""} { rename ::measured_mean_arrival {} }
  rename ::at_mean_arrival ::measured_mean_arrival
  proc ::at_mean_arrival {clock} {
    variable ::handoff::arrivals
    set words [measured_mean_arrival $clock]
    set means {}
    foreach corner $::corners { lappend means $corner [mean_clock_arrival $clock $corner] }
    dict set arrivals $clock [list $words $means]
    return $words
  }
}

# the project constraints, with the record installed wherever they load the helper
set helper_line {^\s*source\s+/opt/signoff/sdc\.tcl\s*$}
set channel [open $sdc]
set lines [split [read $channel] "\n"]
close $channel
set session_sdc $work/${design}_${mode}.session.sdc
set channel [open $session_sdc w]
foreach line $lines {
  puts $channel $line
  if {[regexp $helper_line $line]} { puts $channel "::handoff::record_arrivals" }
}
close $channel
read_sdc $session_sdc
write_sdc $work/${design}_${mode}.project.sdc

# stand-alone text
# Project files that the constraints source are written in their place, the helper's line becomes
# the propagated clocks that it sets on a built tree, and each arrival query becomes the register
# that it returned.
proc arrival_figures {means} {
  return [join [lmap {corner time} $means {format "%s %.1f ps" $corner $time}] ", "]
}

proc resolve_file {path depth} {
  global helper_line
  variable ::handoff::arrivals
  if {$depth > 4} { error "resolve: $path is sourced too deeply" }
  set channel [open $path]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  set text {}
  foreach line $lines {
    if {[regexp $helper_line $line]} {
      if {[llength $text] && [lindex $text end] ne ""} { lappend text "" }
      lappend text "# the tree is built, so the clocks are propagated" "set_propagated_clock \[all_clocks\]"
    } elseif {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent name clock]} {
      if {![dict exists $arrivals $clock]} { error "resolve: no arrival was recorded for $clock" }
      lassign [dict get $arrivals $clock] words means
      if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
        error "resolve: $clock has no reference register ($words); the clock tree is not built"
      }
      set pin [sta::get_full_name [lindex $words 3]]
      lappend text "${indent}# the register nearest the mean arrival of $clock ([arrival_figures $means])"
      lappend text "${indent}set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    } elseif {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
      if {[file pathtype $sourced] ne "relative" || ![file exists $sourced]} {
        error "resolve: $sourced is not a file of the project"
      }
      lappend text {*}[resolve_file $sourced [expr {$depth + 1}]] ""
    } elseif {![regexp {^\s*#} $line] && [regexp {clock_arrival|/opt/signoff|\msource\M} $line]} {
      error "resolve: cannot resolve \"$line\" in $path"
    } else {
      lappend text $line
    }
  }
  return $text
}

set out $::env(HANDOFF_OUT)
set generator "flow/handoff/resolve_sdc.tcl"
set text [resolve_file $sdc 0]
set channel [open $out/${design}_$mode.sdc w]
puts $channel "# written by $generator from $sdc and the final database"
puts $channel [join $text "\n"]
close $channel

# port budgets
# One line a port and side, as the timer holds them after the functional constraints are read.
if {$mode eq "func"} {
  set channel [open $work/${design}_${mode}.project.sdc]
  set written [split [read $channel] "\n"]
  close $channel
  set channel [open $out/${design}_budgets.sdc w]
  puts $channel "# written by $generator from $sdc and the final database"
  puts $channel "# port budgets of $design in ps, read after the clocks of ${design}_func.sdc"
  dict for {clock record} $::handoff::arrivals {
    lassign $record words means
    puts $channel "# mean arrival of $clock at the registers ([arrival_figures $means])"
  }
  set count 0
  foreach line $written {
    if {[regexp {^set_(input|output)_delay } $line]} {
      puts $channel $line
      incr count
    }
  }
  close $channel
  puts "resolve: $count port budgets"
}

puts "resolve: $design $mode written, arrivals [dict keys $::handoff::arrivals]"
