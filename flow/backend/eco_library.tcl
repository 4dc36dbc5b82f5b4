source [file dirname [info script]]/../common/libraries.tcl
source [file dirname [info script]]/reports.tcl
set ::clock_tree_built 1

proc open_routed {name} {
  global block db dbu
  read_db $::env(FLOW_RESULTS)/$name.odb
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [[$db getTech] getDbUnitsPerMicron]
}

# Changes on the routed wires go in three steps: eco_begin before the first edit, eco_legalize once
# the new cells stand, and eco_reroute with the nets whose pins changed. Every cell that stood
# before eco_begin is locked in legalization, so that only the new cells move.
proc eco_begin {} {
  global eco_statuses
  set eco_statuses {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set eco_statuses [$inst getName] [$inst getPlacementStatus]
  }
  remove_fillers
  global_route -start_incremental
}

proc eco_legalize {} {
  global eco_statuses
  set insts [[ord::get_db_block] getInsts]
  foreach inst $insts {
    if {[dict exists $eco_statuses [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} { $inst setPlacementStatus LOCKED }
  }
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  foreach inst $insts {
    if {[dict exists $eco_statuses [$inst getName]]} { $inst setPlacementStatus [dict get $eco_statuses [$inst getName]] }
  }
}

# the wires of the listed nets made again, with the router's markers in reports/STAGE_drc.rpt
# The incremental route can stop with DRT-1231 on a pin of a net that no edit touched, and a second
# route in the same session starts from a broken state. The pin is added to STAGE_access.txt in the
# results folder and the stage fails; make runs it again, and the new run removes that net's wire
# with the others.
proc eco_reroute {nets stage} {
  global reports
  set block [ord::get_db_block]
  set access_file $::env(FLOW_RESULTS)/${stage}_access.txt
  if {[file exists $access_file]} {
    set channel [open $access_file]
    foreach pin_name [split [string trim [read $channel]] "\n"] {
      set iterm [$block findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: pin $pin_name of $access_file not found" }
      lappend nets [[$iterm getNet] getName]
      puts "eco: net [[$iterm getNet] getName] is routed again, since the router lost the access to $pin_name"
    }
    close $channel
  }
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental

  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name]} {
      set channel [open $access_file a]
      puts $channel $pin_name
      close $channel
    }
    error $message
  }
}

proc eco_refill {} {
  fill_rows
  global_connect
  check_placement -verbose
}

# each net that an ECO touched keeps one driver: a cell's output or a port
proc check_one_driver {net} {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers }
  }
  if {$drivers != 1} { error "eco: net [$net getName] has $drivers drivers" }
}
