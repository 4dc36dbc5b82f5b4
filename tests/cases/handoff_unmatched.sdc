# slice constraints with a misspelt header port and a reference register that the netlist lacks
create_clock -name clk -period 1120 [get_ports clk]
set_propagated_clock [all_clocks]

set core_edge [list -clock clk -reference_pin [get_pins {u_update_engine.s2_packet[7]$_DFF_P_/CLK}]]
set_input_delay {*}$core_edge -max 280 [get_ports {hdr_vaild}]

set stale_edge [list -clock clk -reference_pin [get_pins {u_update_engine.s9_packet[7]$_DFF_P_/CLK}]]
set_input_delay {*}$stale_edge -max 280 [get_ports {hdr_valid}]
