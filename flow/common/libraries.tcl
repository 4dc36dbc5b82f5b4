set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set level_dir [file dirname [file normalize [info script]]]/../$::env(FLOW_LEVEL)
source $level_dir/settings.tcl
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
# global_connect names each do-not-touch instance, which are the spare cells alone; their supplies
# are joined when they are placed
suppress_message ODB 383

# slow corner for setup, fast corner for hold; a view of the block is written with one corner alone
set corners [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  set kit_corner [dict get {slow SS fast FF typical TT} $corner]
  foreach flavour {L R SL} {
    foreach file {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[string map [list % ${flavour}VT_${kit_corner}_nldm] $file]
    }
  }

  # The register file has one typical view for both corners. OpenSTA skips a library that it has
  # read once, so the fast corner gets a run-time copy under another library name.
  set view $::env(FLOW_RESULTS)/fakeregfile_128x64_$corner.lib
  set text [read [set channel [open $lib_dir/fakeregfile_128x64.lib]]]
  close $channel
  regsub {library\s*\(\s*fakeregfile_128x64\s*\)} $text "library(fakeregfile_128x64_$corner)" text
  set channel [open $view w]
  puts -nonewline $channel $text
  close $channel
  read_liberty -corner $corner $view
  foreach {block_name block_view} $block_views {
    read_liberty -corner $corner [dict get $block_view $corner]
  }
}

proc prepare_timing {{sdc ""}} {
  global level_dir platform

  read_sdc [expr {$sdc eq "" ? "$level_dir/func.sdc" : $sdc}]
  source $platform/setRC.tcl
  if {[info exists ::signal_wire_capacitance] && [info exists ::clock_tree_built]} {
    set_wire_rc -signal -resistance 3.23151E-02 -capacitance $::signal_wire_capacitance
  }

  # kept out of repair as out of synthesis: weak and slow cells, and the flop without a scan twin
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

  # Without a fanout limit the resizer repairs scan_en (6,000 loads) for slew alone and strings
  # its buffers into one chain 50 deep (2.3 ns); with it, the net gets a tree. Flow only, not sign-off.
  set_max_fanout 24 [current_design]
}

proc open_stage {name} {
  read_db $::env(FLOW_RESULTS)/$name.odb
  prepare_timing
}
