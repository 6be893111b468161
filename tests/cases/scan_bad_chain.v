// Netlist with a broken scan chain

// Test case for the scan shift check. Chain 0 is whole (three flops and a buffer).
// Chain 1 skips its second flop, whose output is left unread, so the chain is one flop
// short of what its flops suggest and the trace finds a fork.

module scan_bad (clk, scan_en, scan_in, scan_out, d);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input d;

 wire chain0_1;
 wire chain0_2;
 wire chain0_3;
 wire chain1_1;
 wire chain1_2;
 wire chain1_3;

 SDFHx1_ASAP7_75t_R \first[0]  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_1));
 SDFHx1_ASAP7_75t_R \second[0]  (.CLK(clk), .D(d), .SE(scan_en), .SI(chain0_1), .QN(chain0_2));
 SDFHx1_ASAP7_75t_R \third[0]  (.CLK(clk), .D(d), .SE(scan_en), .SI(chain0_2), .QN(chain0_3));
 BUFx2_ASAP7_75t_R hold_buffer (.A(chain0_3), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R \first[1]  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_1));
 SDFHx1_ASAP7_75t_R \second[1]  (.CLK(clk), .D(d), .SE(scan_en), .SI(chain1_1), .QN(chain1_2));
 SDFHx1_ASAP7_75t_R \third[1]  (.CLK(clk), .D(d), .SE(scan_en), .SI(chain1_1), .QN(chain1_3));
 assign scan_out[1] = chain1_3;
endmodule
