// Netlist with SLVT on 4 of 10 cells
module slvt_over (
  input  wire a,
  input  wire b,
  input  wire clk,
  output wire y,
  output wire q
);

  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;

  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  NOR2x1_ASAP7_75t_SL u_nor (.A(n1), .B(b), .Y(n2));
  INVx2_ASAP7_75t_SL u_inv (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_SL u_buffer (.A(n3), .Y(n4));
  AND2x2_ASAP7_75t_R u_and (.A(n4), .B(a), .Y(n5));
  OR2x2_ASAP7_75t_R u_or (.A(n5), .B(b), .Y(n6));
  XOR2x1_ASAP7_75t_R u_xor (.A(n6), .B(a), .Y(n7));
  INVx1_ASAP7_75t_L u_inv_low (.A(n7), .Y(n8));
  BUFx4_ASAP7_75t_L u_driver (.A(n8), .Y(y));
  SDFHx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n8), .SE(1'b0), .SI(1'b0), .QN(q));

  // Counted with the share, these six would bring SLVT to 4 of 16 (25%).
  TAPCELL_ASAP7_75t_SL u_tap_0 ();
  TAPCELL_ASAP7_75t_SL u_tap_1 ();
  FILLERxp5_ASAP7_75t_SL u_filler_0 ();
  FILLER_ASAP7_75t_R u_filler_1 ();
  DECAPx2_ASAP7_75t_R u_decap ();
  fakeram7_64x28 u_macro ();

endmodule
