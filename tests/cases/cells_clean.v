// Netlist of approved and physical-only cells
module cells_clean (
  input  wire a,
  input  wire b,
  input  wire clk,
  output wire y,
  output wire q
);

  wire n1;

  NAND2x1_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_L u_inv (.A(n1), .Y(y));
  SDFHx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n1), .SE(1'b0), .SI(1'b0), .QN(q));
  FILLERxp5_ASAP7_75t_R u_filler ();
  TAPCELL_ASAP7_75t_R u_tap ();

endmodule
