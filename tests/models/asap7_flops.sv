// Flop models with a clock-to-output delay

// The kit's flop models switch in zero time, so in a netlist whose clock passes through
// a tree of buffers and gates a flop on a later branch sees its neighbour's new value and
// a shift skips stages. A small clock-to-output delay keeps every capture on the old value.

`timescale 1ns/1ps

`define PTW_SCAN_FLOP(name) \
module name (QN, D, SE, SI, CLK); \
  output logic QN; \
  input D, SE, SI, CLK; \
  always @(posedge CLK) \
    QN <= #0.010 ~(SE ? SI : D); \
endmodule

`define PTW_FLOP(name) \
module name (QN, D, CLK); \
  output logic QN; \
  input D, CLK; \
  always @(posedge CLK) \
    QN <= #0.010 ~D; \
endmodule

`PTW_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`PTW_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`PTW_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`PTW_SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`PTW_SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`PTW_SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`PTW_SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`PTW_SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`PTW_SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`PTW_SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`PTW_SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`PTW_SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

`PTW_FLOP(DFFHQNx1_ASAP7_75t_R)
`PTW_FLOP(DFFHQNx2_ASAP7_75t_R)
`PTW_FLOP(DFFHQNx3_ASAP7_75t_R)
`PTW_FLOP(DFFHQNx1_ASAP7_75t_L)
`PTW_FLOP(DFFHQNx2_ASAP7_75t_L)
`PTW_FLOP(DFFHQNx3_ASAP7_75t_L)
`PTW_FLOP(DFFHQNx1_ASAP7_75t_SL)
`PTW_FLOP(DFFHQNx2_ASAP7_75t_SL)
`PTW_FLOP(DFFHQNx3_ASAP7_75t_SL)

`undef PTW_SCAN_FLOP
`undef PTW_FLOP
