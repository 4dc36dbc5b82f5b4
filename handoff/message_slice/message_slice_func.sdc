# written by flow/handoff/resolve_sdc.tcl from flow/message_slice/func.sdc and the final database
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
# the register nearest the mean arrival of clk (slow 284.4 ps, fast 161.4 ps)
set core_edge [list -clock clk -reference_pin [get_pins {u_rank_list.entry_room[5][5]$_DFFE_PP_/CLK}]]
# the register nearest the mean arrival of ring_clk (slow 145.8 ps, fast 81.9 ps)
set ring_edge [list -clock ring_clk -reference_pin [get_pins {u_ring_node.out_data[43]$_DFFE_PN_/CLK}]]

# header intake and queue credits from the spine's distributor and queues
set header_inputs [get_ports {hdr_* nack_pop done_pop grant_pop}]
set_input_delay {*}$core_edge -max $budget_header_in $header_inputs
set_input_delay {*}$core_edge -min $budget_hold $header_inputs

# requests, grants and intake state toward the spine's queues
set credit_outputs [get_ports {intake_ready nack_valid nack_slot* nack_packet* nack_count* nack_generation* done_valid done_slot* done_packet* done_generation* grant_valid grant_slot* grant_packet* grant_key* grant_generation* budget_return}]
set_output_delay {*}$core_edge -max $budget_credit_out $credit_outputs
set_output_delay {*}$core_edge -min $budget_hold $credit_outputs

# core reset, node number and test controls
set control_inputs [get_ports {core_reset node_id* scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_edge -max $budget_control_in $control_inputs
set_input_delay {*}$core_edge -min $budget_hold $control_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -max $budget_control_in $core_scan_outputs
set_output_delay {*}$core_edge -min $budget_hold $core_scan_outputs

# register ring hop and ring reset
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_out_ready ring_reset scan_in[7]}]
set_input_delay {*}$ring_edge -max $budget_ring_in $ring_inputs
set_input_delay {*}$ring_edge -min $budget_hold $ring_inputs
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data* scan_out[7]}]
set_output_delay {*}$ring_edge -max $budget_ring_out $ring_outputs
set_output_delay {*}$ring_edge -min $budget_hold $ring_outputs

# functional operation
# scan_en and test_mode are held low whenever the slice runs functionally, so this mode takes them
# as constants; the shift mode holds both high. Their own transitions between shift and capture
# are not timed in either mode, and have a whole 5 ns test clock period.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# scan inputs
# Chip integration holds the scan inputs low in functional operation, as it holds scan_en. With
# scan_en low no scan input reaches a register, yet the timer still times each chain's first SI
# pin, against the full input budget at the top.
set_case_analysis 0 [get_ports scan_in*]

# crossings between clk and ring_clk
# Every crossing goes through a synchronizer or a handshake whose data is held, so only its
# delay is bounded (one core period) and hold is not checked between the asynchronous clocks.
set_max_delay -ignore_clock_latency 1120 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1120 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
