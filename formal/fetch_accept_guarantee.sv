// Fetch hand-off guarantee
module fetch_accept_guarantee (
  input wire         core_reset,
  input wire         scan_en,
  input wire         req_valid,
  input wire [12:0]  req_x,
  input wire [12:0]  req_y,
  input wire [1:0]   req_picture,
  input wire         picture_open,
  input wire [1:0]   picture_number,
  input wire [7:0]   picture_width,
  input wire [7:0]   picture_height,
  input wire [63:0]  slot_base,
  input wire         window_valid,
  input wire [6:0]   oldest_ctu_x,
  input wire [6:0]   oldest_ctu_y,
  input wire [6:0]   newest_ctu_x,
  input wire [6:0]   newest_ctu_y,
  input wire [6:0]   next_ctu_x,
  input wire [7:0]   next_ctu_y,
  input wire [255:0] index_read_data
);

  // one clock edge every two solver steps
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  wire       fetch_valid;
  wire [2:0] fetch_offset_y;

  fetch_accept u_fetch_accept (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .req_valid          (req_valid),
    .req_ready          (),
    .req_x              (req_x),
    .req_y              (req_y),
    .req_picture        (req_picture),
    .picture_open       (picture_open),
    .picture_number     (picture_number),
    .picture_width      (picture_width),
    .picture_height     (picture_height),
    .slot_base          (slot_base),
    .window_valid       (window_valid),
    .oldest_ctu_x       (oldest_ctu_x),
    .oldest_ctu_y       (oldest_ctu_y),
    .newest_ctu_x       (newest_ctu_x),
    .newest_ctu_y       (newest_ctu_y),
    .next_ctu_x         (next_ctu_x),
    .next_ctu_y         (next_ctu_y),
    .index_read_enable  (),
    .index_read_address (),
    .index_read_data    (index_read_data),
    .pool_read_armed    (),
    .pool_read_start    (),
    .pool_read_cancel   (),
    .pool_read_count    (),
    .pool_read_pointer  (),
    .fetch_valid        (fetch_valid),
    .fetch_error        (),
    .fetch_read         (),
    .fetch_offset_x     (),
    .fetch_offset_y     (fetch_offset_y),
    .fetch_corner_bank  ()
  );

  // keep the previous cycle
  reg       reset_before = 1'b0;
  reg [2:0] offset_before = 3'd0;

  always @(posedge clk) begin
    reset_before  <= core_reset;
    offset_before <= fetch_offset_y;
  end

  always @* begin
    offset_held: assert (fetch_offset_y == offset_before || fetch_valid || reset_before);
  end

endmodule
