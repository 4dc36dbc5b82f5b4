set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set kit_corner [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set report_dir $::env(FLAT_REPORTS)
file mkdir $report_dir
suppress_msg 1212 1111

# kit and register file views of this corner alone
foreach flavour {L R SL} {
  foreach file {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${flavour}VT_${kit_corner}_nldm] $file]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# both levels linked flat: the slice's netlist gives the module that the top instantiates four times
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design clownfish_gs
set slices [lsort [lmap cell [get_cells -filter "ref_name == message_slice" *] {get_full_name $cell}]]
if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
  error "the top holds the slices '$slices', not u_slice0 to u_slice3"
}

# OpenSTA times an output load set after read_spef wrongly until the SPEF is read again, so the
# SDC's load goes in ahead of the parasitics.
set sdc flow/clownfish_gs/$mode.sdc
set channel [open $sdc]
set sdc_text [read $channel]
close $channel
if {![regexp {\nset_load\s+(\S+)\s+\[all_outputs\]} $sdc_text -> output_load]} {
  error "$sdc sets no load on all outputs"
}
set_load $output_load [all_outputs]

# parasitics: the top's nets, then each copy of the slice under its instance
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no edge through a clock gate whose SE is held at 1, so with the shift mode's case
# analysis on scan_en every register behind a gate would go untimed here, chain heads among them,
# while sign-off times them (scan_in[32] 36.3 ps short at SS in run 62, which this session read as
# met). The case analysis is lifted, which also times the D paths, as in the functional mode.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  puts "note: shift mode timed with the case analysis on scan_en lifted, so that gated registers are clocked"
}
foreach case [expr {[info exists ::env(FLAT_CASE)] ? $::env(FLAT_CASE) : {}}] {
  puts "note: bad case $case read after the constraints"
  source $case
}

proc figure {name value limit relation unit} {
  set met [expr {$relation eq "max" ? $value <= $limit : $value >= $limit}]
  set bound [expr {$relation eq "max" ? "at most" : "at least"}]
  puts [format "%-4s %-6s %-4s %-22s %9.1f %s (limit %s %.1f %s)" \
    [expr {$met ? "pass" : "FAIL"}] $::mode $::kit_corner $name $value $unit $bound $limit $unit]
}

# every loaded net of both levels must carry parasitics; unread header bits have no load and no wire
report_parasitic_annotation -report_unannotated > $report_dir/annotation.txt
set channel [open $report_dir/annotation.txt]
set annotation [read $channel]
close $channel
if {![regexp {Found [0-9]+ unannotated drivers} $annotation] || ![regexp {Found [0-9]+ partially unannotated drivers} $annotation]} {
  error "report_parasitic_annotation gave no count (see $report_dir/annotation.txt)"
}
set unannotated 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found [0-9]+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "whole" : "partial"}]
  } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
    set net {}
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } elseif {[llength [get_pins -quiet $name]]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr unannotated }
  } elseif {$section eq "partial" && [regexp {^  \S} $line]} {
    incr unannotated
  }
}

# slack in this mode and corner
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 -format full_clock_expanded > $report_dir/setup.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 -format full_clock_expanded > $report_dir/hold.txt
foreach side {setup hold} {
  set channel [open $report_dir/$side.txt]
  set path {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^(Startpoint|Endpoint): (\S+)} $line -> field name]} { dict set path $field $name }
    if {[regexp {^\s*(-?[0-9.]+)\s+slack \(} $line -> slack]} {
      puts "note: worst $side path [dict get $path Startpoint] to [dict get $path Endpoint], $slack ps"
      break
    }
  }
  close $channel
}
figure setup_wns [worst_slack -max] 0 min ps
figure setup_tns [total_negative_slack -max] 0 min ps
figure hold_wns [worst_slack -min] 0 min ps
figure hold_tns [total_negative_slack -min] 0 min ps
figure unannotated_loads $unannotated 0 max pins

# Clock targets on clk, flat. Skew is the spread of the late arrival over every register of both
# levels, which bounds the skew of every launch and capture pair as well. The register files are
# left out, since their clock pins may be delayed on purpose for hold. A slice's tap is timed at the
# cells that its clock pin drives, and the stretch of wire inside the slice is common to all four.
if {$mode eq "func"} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} continue
    lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  if {![llength $arrivals]} { error "no register is clocked by clk" }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set total 0.0
  foreach entry $arrivals { set total [expr {$total + [lindex $entry 0]}] }
  puts [format "note: %d registers on clk, arrival %.1f ps (%s) to %.1f ps (%s), mean %.1f ps" [llength $arrivals] \
    $earliest $earliest_pin $latest $latest_pin [expr {$total / [llength $arrivals]}]]
  figure insertion_delay $latest 595 max ps
  figure skew [expr {$latest - $earliest}] 100 max ps

  set taps {}
  foreach slice $slices {
    set loads [get_pins -of_objects [get_nets $slice/clk] -filter "direction == input && is_hierarchical == 0"]
    if {![llength $loads]} { error "the clock pin of $slice drives no cell" }
    set tap [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin arrival_max_rise}]]
    puts [format "note: %s clock pin drives %d cells, arrival %.1f ps" $slice [llength $loads] $tap]
    lappend taps $tap
  }
  figure tap_spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}] 20 max ps
}
puts "flat session complete: $mode $kit_corner"
