// Netlist with ungated flops

// Test case for the clock gating check: eight flops sit behind a clock gate, three through
// a buffer, and two more take the clock port straight, so 8 of 10 (80%) are gated.

module gating_bad (clk, enable, scan_en, d, q);
 input clk;
 input enable;
 input scan_en;
 input d;
 output [9:0] q;

 wire gated_clk;
 wire buffered_clk;
 wire root_clk;

 BUFx4_ASAP7_75t_R u_root (.A(clk), .Y(root_clk));
 ICGx1_ASAP7_75t_R u_gate (.CLK(root_clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
 BUFx2_ASAP7_75t_R u_leaf (.A(gated_clk), .Y(buffered_clk));

 SDFHx1_ASAP7_75t_R \q_reg[0]  (.CLK(gated_clk), .D(d), .SE(scan_en), .SI(d), .QN(q[0]));
 SDFHx1_ASAP7_75t_R \q_reg[1]  (.CLK(gated_clk), .D(d), .SE(scan_en), .SI(q[0]), .QN(q[1]));
 SDFHx1_ASAP7_75t_R \q_reg[2]  (.CLK(gated_clk), .D(d), .SE(scan_en), .SI(q[1]), .QN(q[2]));
 SDFHx1_ASAP7_75t_R \q_reg[3]  (.CLK(gated_clk), .D(d), .SE(scan_en), .SI(q[2]), .QN(q[3]));
 SDFHx1_ASAP7_75t_R \q_reg[4]  (.CLK(gated_clk), .D(d), .SE(scan_en), .SI(q[3]), .QN(q[4]));
 SDFHx1_ASAP7_75t_R \q_reg[5]  (.CLK(buffered_clk), .D(d), .SE(scan_en), .SI(q[4]), .QN(q[5]));
 SDFHx1_ASAP7_75t_R \q_reg[6]  (.CLK(buffered_clk), .D(d), .SE(scan_en), .SI(q[5]), .QN(q[6]));
 SDFHx1_ASAP7_75t_R \q_reg[7]  (.CLK(buffered_clk), .D(d), .SE(scan_en), .SI(q[6]), .QN(q[7]));
 SDFHx1_ASAP7_75t_R \q_reg[8]  (.CLK(root_clk), .D(d), .SE(scan_en), .SI(q[7]), .QN(q[8]));
 SDFHx1_ASAP7_75t_R \q_reg[9]  (.CLK(clk), .D(d), .SE(scan_en), .SI(q[8]), .QN(q[9]));
endmodule
