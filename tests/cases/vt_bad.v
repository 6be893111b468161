// Netlist with too many SLVT cells

// Test case for the Vt mix check: four of the six standard cells are SLVT (67%).
// The fill and tap cells are not counted.

module vt_bad (a, b, y);
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;

 NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL u_inverter (.A(n1), .Y(n2));
 NOR2x1_ASAP7_75t_SL u_nor (.A(n2), .B(a), .Y(n3));
 BUFx2_ASAP7_75t_SL u_buffer (.A(n3), .Y(n4));
 AND2x2_ASAP7_75t_R u_and (.A(n4), .B(b), .Y(n5));
 BUFx4_ASAP7_75t_L u_output (.A(n5), .Y(y));
 TAPCELL_ASAP7_75t_R u_tap ();
 FILLER_ASAP7_75t_R u_fill ();
endmodule
