// Netlist with a planted banned cell
module cells_planted (
  input  wire a,
  input  wire b,
  input  wire clk,
  output wire y,
  output wire q
);

  wire n1;
  wire n2;

  NAND2x1_ASAP7_75t_R u_nand_ok (.A(a), .B(b), .Y(n1));
  NAND2xp5_ASAP7_75t_R u_nand_planted (.A(n1), .B(b), .Y(n2));
  INVx2_ASAP7_75t_L u_inv (.A(n2), .Y(y));
  SDFHx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n1), .SE(1'b0), .SI(1'b0), .QN(q));
  FILLERxp5_ASAP7_75t_R u_filler ();

endmodule
