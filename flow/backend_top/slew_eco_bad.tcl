# The ECO library's driver check (check_one_driver), which the slew and metal ECOs run, on a bad
# input: a buffer that is given a driver's own pin as its load, as the slew ECO did before it took a
# driver's pin for its net's loads (run 72). Both nets must fail the check; the target fails if
# either passes.
source [file dirname [info script]]/../backend/eco_library.tcl
open_routed 09_route_hold
prepare_timing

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
