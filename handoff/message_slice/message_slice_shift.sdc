# written by flow/handoff/resolve_sdc.tcl from flow/message_slice/shift.sdc and the final database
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

# slice port budgets in ps, from the mean clock arrival at the slice's registers
# (derived in the constraints chapter from the floorplan: spine register to slice pin and back)

set budget_header_in 280
set budget_credit_out 280
set budget_control_in 280
set budget_ring_in 1000
set budget_ring_out 1000

# earliest change at a pin against the slice's mean arrival: the tap spread between the spine's leg and the slice
set budget_hold -20

# the tree is built, so the clocks are propagated
set_propagated_clock [all_clocks]
# the register nearest the mean arrival of clk (slow 288.6 ps, fast 164.7 ps)
set core_edge [list -clock clk -reference_pin [get_pins {u_update_engine.s4_bitmap[125]$_DFF_P_/CLK}]]
# the register nearest the mean arrival of ring_clk (slow 132.1 ps, fast 76.6 ps)
set ring_edge [list -clock ring_clk -reference_pin [get_pins {u_ring_node.out_valid$_SDFFE_PP0P_/CLK}]]

# every port on the tester's 2 ns budget
set budget_shift 2000
set core_inputs [get_ports {hdr_* nack_pop done_pop grant_pop scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_edge -max $budget_shift $core_inputs
set_input_delay {*}$core_edge -min $budget_hold $core_inputs

# core reset and node number
# The spine's reset control drives the core reset and the node number is tied at the top, both the
# same in every mode, so they keep their functional budget. At the tester's 2 ns neither could meet
# the 1120 ps bound into the ring clock's registers (the core reset's synchronizer, the node match).
set node_inputs [get_ports {core_reset node_id*}]
set_input_delay {*}$core_edge -max $budget_control_in $node_inputs
set_input_delay {*}$core_edge -min $budget_hold $node_inputs

# outputs on the tester's budget
set core_outputs [get_ports {intake_ready nack_valid nack_slot* nack_packet* nack_count* nack_generation* done_valid done_slot* done_packet* done_generation* grant_valid grant_slot* grant_packet* grant_key* grant_generation* budget_return scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -max $budget_shift $core_outputs
set_output_delay {*}$core_edge -min $budget_hold $core_outputs
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_out_ready ring_reset scan_in[7]}]
set_input_delay {*}$ring_edge -max $budget_shift $ring_inputs
set_input_delay {*}$ring_edge -min $budget_hold $ring_inputs
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data* scan_out[7]}]
set_output_delay {*}$ring_edge -max $budget_shift $ring_outputs
set_output_delay {*}$ring_edge -min $budget_hold $ring_outputs

# crossings between clk and ring_clk
# Chains never cross domains, and every functional crossing goes through a synchronizer or a
# held handshake, so only its delay is bounded (one core period) and hold is not checked.
set_max_delay -ignore_clock_latency 1120 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1120 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
