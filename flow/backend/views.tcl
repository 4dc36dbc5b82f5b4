source [file dirname [info script]]/../common/libraries.tcl
set ::clock_tree_built 1
read_db $::env(FLOW_RESULTS)/final.odb
set views $::env(FLOW_RESULTS)/views
file mkdir $views

# write_timing_model counts the clock port's driving cell into every arc, so the views are
# written from the functional SDC without set_driving_cell. The scan enable and test mode are
# left free there, so that the views keep the scan arcs that the top's shift mode times.
set text [read [set channel [open $level_dir/func.sdc]]]
close $channel
set text [regsub -all -line {^set_driving_cell .*$} $text {}]
set text [regsub -all -line {^set_case_analysis .*$} $text {}]
set views_sdc $views/views.sdc
set channel [open $views_sdc w]
puts $channel $text
close $channel
prepare_timing $views_sdc
set spef $::env(FLOW_RESULTS)/final_$corners.spef
if {![file exists $spef]} { set spef $::env(FLOW_RESULTS)/final.spef }
# the kit has one extraction rule set, so a corner without its own file reads the slow one's
if {![file exists $spef]} { set spef $::env(FLOW_RESULTS)/final_slow.spef }
read_spef -corner $corners $spef

write_timing_model -scene $corners -library_name ${design}_$corners -cell_name $design $views/${design}_$corners.lib
# pdngen puts every supply shape that touches the outline into the supply pin, and where the core
# reaches the outline (the slice's west and east edges) that takes in the ends of the M1 and M2
# rails. The abstract keeps its supply pins on the supply pin layer alone; the rails' ends stay in
# the layout and lie under the abstract's obstructions of those layers.
proc keep_supply_pins_on {layer_name} {
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set kept {}
        set others 0
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq $layer_name} {
            lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          } else {
            incr others
          }
        }
        if {$others == 0} { continue }
        if {$kept eq {}} { error "views: supply pin [$bterm getName] has no shape on $layer_name" }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        # getBoxes lists the boxes last made first, so they are made again in reverse
        foreach box [lreverse $kept] { odb::dbBox_create $bpin {*}$box }
        $bpin setPlacementStatus $status
        puts "views: supply pin [$bterm getName]: [llength $kept] shapes on $layer_name kept, $others below it left out"
        incr dropped $others
      }
    }
  }
  return $dropped
}

if {$corners eq "slow"} {
  keep_supply_pins_on $supply_pin_layer
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
