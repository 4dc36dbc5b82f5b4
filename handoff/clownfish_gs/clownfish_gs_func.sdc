# written by flow/handoff/resolve_sdc.tcl from flow/clownfish_gs/func.sdc and the final database
# clocks
create_clock -name clk -period 1120 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 34 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation; the register file has a typical view only, so it gets twice the derate
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# the tree is built, so the clocks are propagated
set_propagated_clock [all_clocks]
# the register nearest the mean arrival of clk (slow 399.5 ps, fast 235.9 ps)
set core_edge [list -clock clk -reference_pin [get_pins {g_queue[3].u_grant_queue.g_entry[1].word[37]$_DFF_P_/CLK}]]
# the register nearest the mean arrival of ring_clk (slow 261.3 ps, fast 142.9 ps)
set ring_edge [list -clock ring_clk -reference_pin [get_pins {u_ring_node.skid_data[44]$_DFF_P_/CLK}]]

# header link from the receive parser
set_input_delay {*}$core_edge -max 560 [get_ports {hdr_valid hdr_data*}]
set_input_delay {*}$core_edge -min 0 [get_ports {hdr_valid hdr_data*}]
set_output_delay {*}$core_edge -max 560 [get_ports hdr_ready]
set_output_delay {*}$core_edge -min 0 [get_ports hdr_ready]

# credit link to the transmit scheduler
set_input_delay {*}$core_edge -max 504 [get_ports crd_ready]
set_input_delay {*}$core_edge -min 0 [get_ports crd_ready]
set_output_delay {*}$core_edge -max 504 [get_ports {crd_valid crd_data*}]
set_output_delay {*}$core_edge -min 0 [get_ports {crd_valid crd_data*}]

# register ring
set_input_delay {*}$ring_edge -max 1600 [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set_output_delay {*}$ring_edge -max 1600 [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_edge -min 0 [get_ports {ring_in_ready ring_out_valid ring_out_data*}]

# test controls and scan ports; every slice's chain 7 and the spine's chain 35 run on ring_clk
set ring_chains {7 15 23 31 35}
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set bit 0} {$bit < 36} {incr bit} {
  if {$bit in $ring_chains} {
    lappend ring_scan_in "scan_in\[$bit\]"
    lappend ring_scan_out "scan_out\[$bit\]"
  } else {
    lappend core_scan_in "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
  }
}
set_input_delay {*}$core_edge -max 560 [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$core_edge -min 0 [get_ports [concat scan_en test_mode $core_scan_in]]
set_output_delay {*}$core_edge -max 560 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_edge -max 560 [get_ports $ring_scan_in]
set_input_delay {*}$ring_edge -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$ring_edge -max 560 [get_ports $ring_scan_out]
set_output_delay {*}$ring_edge -min 0 [get_ports $ring_scan_out]

# functional operation
# scan_en and test_mode are held low whenever the block runs functionally, so this mode takes them
# as constants; the shift mode holds both high. Their own transitions between shift and capture
# are not timed in either mode, and have a whole 5 ns test clock period.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# scan inputs
# Chip integration holds the scan inputs low in functional operation, as it holds scan_en. With
# scan_en low no scan input reaches a register, yet the timer still times each chain's first SI
# pin, against the full input budget at the top.
set_case_analysis 0 [get_ports scan_in*]

# asynchronous resets
# rst_n and ring_rst_n are asserted at any time and released through the reset synchronizers,
# so their paths are only bounded (one core period) and not checked for hold.
set_max_delay -ignore_clock_latency 1120 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings between clk and ring_clk
# Every crossing goes through a synchronizer or a handshake whose data is held, so only its
# delay is bounded (one core period) and hold is not checked between the asynchronous clocks.
set_max_delay -ignore_clock_latency 1120 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1120 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
