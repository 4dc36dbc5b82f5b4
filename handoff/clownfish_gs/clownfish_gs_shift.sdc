# written by flow/handoff/resolve_sdc.tcl from flow/clownfish_gs/shift.sdc and the final database
# clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 34 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode holds the scan enable and test mode high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
# the register nearest the mean arrival of clk (slow 401.3 ps, fast 235.1 ps)
set core_edge [list -clock clk -reference_pin [get_pins {u_ring_node.u_req_sync.stage1$_DFF_P_/CLK}]]
# the register nearest the mean arrival of ring_clk (slow 245.4 ps, fast 130.2 ps)
set ring_edge [list -clock ring_clk -reference_pin [get_pins {u_ring_node.out_valid$_SDFFE_PP0P_/CLK}]]

# every port on the tester's 2 ns budget; every slice's chain 7 and the spine's chain 35 run on ring_clk
set ring_chains {7 15 23 31 35}
set core_inputs [list hdr_valid hdr_data* crd_ready]
set core_outputs [list hdr_ready crd_valid crd_data*]
set ring_inputs [list ring_in_valid ring_in_data* ring_out_ready]
set ring_outputs [list ring_in_ready ring_out_valid ring_out_data*]
for {set bit 0} {$bit < 36} {incr bit} {
  if {$bit in $ring_chains} {
    lappend ring_inputs "scan_in\[$bit\]"
    lappend ring_outputs "scan_out\[$bit\]"
  } else {
    lappend core_inputs "scan_in\[$bit\]"
    lappend core_outputs "scan_out\[$bit\]"
  }
}
set_input_delay {*}$core_edge -max 2000 [get_ports $core_inputs]
set_input_delay {*}$core_edge -min 0 [get_ports $core_inputs]
set_output_delay {*}$core_edge -max 2000 [get_ports $core_outputs]
set_output_delay {*}$core_edge -min 0 [get_ports $core_outputs]
set_input_delay {*}$ring_edge -max 2000 [get_ports $ring_inputs]
set_input_delay {*}$ring_edge -min 0 [get_ports $ring_inputs]
set_output_delay {*}$ring_edge -max 2000 [get_ports $ring_outputs]
set_output_delay {*}$ring_edge -min 0 [get_ports $ring_outputs]

# asynchronous resets
# In test mode rst_n and ring_rst_n drive the resets directly; they are held steady while
# shifting, so their paths are only bounded (one core period) and not checked for hold.
set_max_delay -ignore_clock_latency 1120 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings between clk and ring_clk
# Chains never cross domains, and every functional crossing goes through a synchronizer or a
# held handshake, so only its delay is bounded (one core period) and hold is not checked.
set_max_delay -ignore_clock_latency 1120 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1120 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
