# The slew ECO's driver check (check_one_driver in slew_eco.tcl) on a bad input: a buffer that is
# given a driver's own pin as its load, as the stage did before it took a driver's pin for its net's
# loads (run 72). Both nets must fail the check; the target fails if either passes.
source [file dirname [info script]]/../common/libraries.tcl
read_db $::env(FLOW_RESULTS)/09_route_hold.odb
prepare_timing
set channel [open [file dirname [info script]]/slew_eco.tcl]
set text [read $channel]
close $channel
if {![regexp {proc check_one_driver \{net\} \{.*?\n\}\n} $text proc_text]} { error "slew_eco_bad: no check_one_driver in slew_eco.tcl" }
eval $proc_text
set block [ord::get_db_block]

# the first port buffer of a scan input, whose net reaches a slice
set driver ""
foreach inst [$block getInsts] {
  if {![string match port_buffer_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  if {[llength [$input getBTerms]] && [string match scan_in* [[lindex [$input getBTerms] 0] getName]]} {
    set driver $inst
    break
  }
}
if {$driver eq ""} { error "slew_eco_bad: no port buffer of a scan input" }
set pin [get_pins [$driver getName]/Y]
set feed [[[$driver findITerm Y] getNet] getName]
check_one_driver [$block findNet $feed]
insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [list $pin] -buffer_name slew_eco_bad -net_name slew_eco_bad_net
set new [[[$driver findITerm Y] getNet] getName]
set caught 0
foreach name [list $feed $new] {
  if {[catch {check_one_driver [$block findNet $name]} message]} {
    puts "slew_eco_bad: caught: $message"
    incr caught
  } else {
    puts "slew_eco_bad: passed: $name"
  }
}
if {$caught != 2} { error "slew_eco_bad: the driver check passed a net that the bad buffer broke" }
puts "slew_eco_bad: the driver check fails on both nets of the bad buffer"
