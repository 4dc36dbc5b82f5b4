set reports $::env(FLOW_RESULTS)/reports
file mkdir $reports

proc report_stage_timing {stage} {
  global reports corners
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {side name} {max setup min hold} {
      puts [format "%s: %s %s worst slack %.1f ps, total negative slack %.1f ps" $stage $corner $name \
        [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
  }
  if {"slow" in $corners} {
    report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
      -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup_paths.txt
  }
  if {"fast" in $corners} {
    report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
      -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold_paths.txt
  }
}

proc report_clock_tree {stage} {
  global reports
  foreach corner {slow fast} {
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_latency -clocks clk -scenes $corner -digits 1 > $reports/${stage}_latency_$corner.txt
  }

  # insertion delay: mean and spread of the registers' clock arrivals
  foreach clock {clk ring_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set times {}
    dict for {pin corners} $pins { dict for {corner time} $corners { dict lappend times $corner $time } }
    dict for {corner values} $times {
      puts [format "%s: %s %s insertion mean %.1f ps, earliest %.1f ps, latest %.1f ps, %d registers" $stage $clock \
        $corner [expr {[dict get $means $corner] * 1e12}] [expr {[tcl::mathfunc::min {*}$values] * 1e12}] \
        [expr {[tcl::mathfunc::max {*}$values] * 1e12}] [llength $values]]
    }
  }
}

# hold buffers are the cells that hold repair names hold*
proc report_hold_buffers {} {
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set hold_cells 0
  set clock_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
    }
    if {[string match clkbuf_* [$inst getName]]} { incr clock_cells }
  }
  puts [format "cells: %.1f um2, hold buffers %d, %.1f um2 (%.2f%% of cell area), clock buffers %d" \
    $cell_area $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}] $clock_cells]
}

# fill every row, decaps first
# The legalizer fills beside each cell with fillers of its own threshold voltage (DPL-0050 without
# them), so every flavour is offered.
proc fill_rows {} {
  set fillers {}
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach flavour {L R SL} {
      lappend fillers ${master}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fillers
}
