// Reference store in a chip wrapper
module readback_wrapper (
  clk_core,
  clk_recon,
  rst_core_n,
  rst_recon_n,
  rc_tvalid,
  rc_tready,
  rc_tdata,
  rc_tuser,
  rc_tlast,
  req_valid,
  req_ready,
  req_x,
  req_y,
  req_picture,
  res_valid,
  res_picture,
  res_oldest,
  res_newest,
  res_written,
  ref_valid,
  ref_error,
  ref_data,
  pal_valid,
  pal_last,
  pal_index,
  pal_data,
  scan_en,
  scan_mode,
  scan_in,
  scan_out
);

  // clocks and resets
  input clk_core;
  input clk_recon;
  input rst_core_n;
  input rst_recon_n;

  // reconstruction stream
  input rc_tvalid;
  output rc_tready;
  input [127:0] rc_tdata;
  input [31:0] rc_tuser;
  input rc_tlast;

  // fetch request
  input req_valid;
  output req_ready;
  input [12:0] req_x;
  input [12:0] req_y;
  input [1:0] req_picture;

  // residency map
  output res_valid;
  output [1:0] res_picture;
  output [13:0] res_oldest;
  output [13:0] res_newest;
  output [63:0] res_written;

  // reference block
  output ref_valid;
  output ref_error;
  output [911:0] ref_data;

  // palette restore
  output pal_valid;
  output pal_last;
  output [5:0] pal_index;
  output [27:0] pal_data;

  // scan
  input scan_en;
  input scan_mode;
  input [15:0] scan_in;
  output [15:0] scan_out;

  ibcref block (
    .clk_core(clk_core),
    .clk_recon(clk_recon),
    .rst_core_n(rst_core_n),
    .rst_recon_n(rst_recon_n),
    .rc_tvalid(rc_tvalid),
    .rc_tready(rc_tready),
    .rc_tdata(rc_tdata),
    .rc_tuser(rc_tuser),
    .rc_tlast(rc_tlast),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_x(req_x),
    .req_y(req_y),
    .req_picture(req_picture),
    .res_valid(res_valid),
    .res_picture(res_picture),
    .res_oldest(res_oldest),
    .res_newest(res_newest),
    .res_written(res_written),
    .ref_valid(ref_valid),
    .ref_error(ref_error),
    .ref_data(ref_data),
    .pal_valid(pal_valid),
    .pal_last(pal_last),
    .pal_index(pal_index),
    .pal_data(pal_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
