source [file dirname [info script]]/../common/libraries.tcl
set folder $::env(HANDOFF)/$design

proc fail {text} {
  puts "handoff: FAIL $text"
}

# the kit's abstracts, the slice's from the hand-off, then the netlist linked on them
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
if {$design ne "message_slice"} {
  read_lef $::env(HANDOFF)/message_slice/message_slice.lef
}
read_verilog $folder/$design.v
link_design $design

# every instance on a timing model; the top's slices on the slice's own
set unmodelled {}
set blocks {}
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} { lappend unmodelled [get_full_name $inst] }
  if {[get_name [$inst cell]] eq "message_slice"} { lappend blocks [get_full_name $inst] }
}
if {[llength $unmodelled]} { fail "[llength $unmodelled] instances have no timing model, first [lindex $unmodelled 0]" }
puts "handoff: $design linked, [llength [get_cells *]] instances, slices [lsort $blocks]"
if {$design eq "clownfish_gs" && [llength $blocks] != 4} { fail "$design holds [llength $blocks] slices, not 4" }

# constraints, when files are named, and what the timer holds after them
if {[info exists ::env(HANDOFF_SDC)]} {
  foreach file $::env(HANDOFF_SDC) {
    read_sdc $file
    puts "handoff: [file tail $file] read"
  }
  write_sdc $::env(HANDOFF_WRITTEN)
  puts "handoff: done"
  exit
}

# parasitics of every corner on every net
foreach corner $corners {
  set spef $folder/${design}_$corner.spef
  if {![file exists $spef]} { set spef $folder/$design.spef }
  read_spef -corner $corner $spef
  puts "handoff: $corner reads [file tail $spef]"
}

# A driver without parasitics fails only if its net has a load: a tree's dummy loads and the
# reserved header inputs drive nothing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unloaded 0
set missing {}
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {$net ni {"" NULL} && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
    lappend missing $name
  } else {
    incr unloaded
  }
}
if {[llength $missing]} { fail "[llength $missing] loaded drivers have no parasitics, first [lindex $missing 0]" }
puts "handoff: $design parasitics on every loaded net, $unloaded drivers without a load left out"
puts "handoff: done"
