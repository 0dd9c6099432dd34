// Reference store top
module ibcref
  import ibcref_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_recon,
  input  logic         rst_core_n,
  input  logic         rst_recon_n,

  input  logic         rc_tvalid,
  output logic         rc_tready,
  input  logic [127:0] rc_tdata,
  input  logic [31:0]  rc_tuser,
  input  logic         rc_tlast,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [12:0]  req_x,
  input  logic [12:0]  req_y,
  input  logic [1:0]   req_picture,

  output logic         res_valid,
  output logic [1:0]   res_picture,
  output logic [13:0]  res_oldest,
  output logic [13:0]  res_newest,
  output logic [63:0]  res_written,

  output logic         ref_valid,
  output logic         ref_error,
  output logic [911:0] ref_data,

  output logic         pal_valid,
  output logic         pal_last,
  output logic [5:0]   pal_index,
  output logic [27:0]  pal_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // chains are stitched by the flow
  assign scan_out = '0;

endmodule
