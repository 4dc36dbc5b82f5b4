// chain 0 is clocked through a clock gate whose SE pin is tied low, so it does not shift
module scan_case_pair (clk, se, si, so, d);
 input clk;
 input se;
 input si;
 output so;
 input d;
 wire q0;
 wire n1;
 SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(q0));
 INVx1_ASAP7_75t_R i0 (.A(q0), .Y(n1));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(d), .SE(se), .SI(n1), .QN(so));
endmodule

module scan_case_top (clk, scan_en, test_mode, scan_in, scan_out, data);
 input clk;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input data;
 wire gated_clk;
 wire middle;
 ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(data), .SE(1'b0), .GCLK(gated_clk));
 scan_case_pair u_pair0 (.clk(gated_clk), .se(scan_en), .si(scan_in[0]), .so(scan_out[0]), .d(data));
 scan_case_pair u_pair1 (.clk(clk), .se(scan_en), .si(scan_in[1]), .so(middle), .d(data));
 BUFx2_ASAP7_75t_R u_buffer (.A(middle), .Y(scan_out[1]));
endmodule
