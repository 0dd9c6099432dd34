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

  // core reset from the reset sequence
  logic core_reset;

  // tile events to the allocator
  logic                 event_valid;
  logic                 event_ready;
  logic [1:0]           event_kind;
  logic [9:0]           event_tile_x;
  logic [9:0]           event_tile_y;
  logic [2:0]           event_count;
  logic [TILE_BITS-1:0] event_lines;
  logic [7:0]           event_width;
  logic [7:0]           event_height;
  logic [1:0]           event_picture;

  // pool lines and fetches to the lanes
  logic [BANKS-1:0]           pool_line_valid;
  logic [BANKS*LINE_BITS-1:0] pool_line_data;
  logic                       fetch_valid;
  logic                       fetch_error;
  logic [BANKS-1:0]           fetch_read;
  logic [2:0]                 fetch_offset_x;
  logic [2:0]                 fetch_offset_y;
  logic [1:0]                 fetch_corner_bank;

  // input side

  // reset sequence to the stream port
  logic         stream_close;
  logic         stream_clear;

  // FIFO read side
  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic [25:0]  beat_user;
  logic         beat_last;

  // decoded sub-blocks, drops and picture starts
  logic         block_valid;
  logic         block_ready;
  logic [1:0]   block_kind;
  logic [2:0]   block_number;
  logic [19:0]  block_tag;
  logic [127:0] block_data;

  // snapshot beats and restores
  logic         palette_valid;
  logic         palette_ready;
  logic         palette_busy;
  logic         palette_restore;
  logic [3:0]   palette_beat;
  logic [2:0]   palette_tag;
  logic [99:0]  palette_data;

  reset_control u_reset_control (
    .clk_core     (clk_core),
    .clk_recon    (clk_recon),
    .rst_core_n   (rst_core_n),
    .rst_recon_n  (rst_recon_n),
    .core_reset   (core_reset),
    .stream_close (stream_close),
    .stream_clear (stream_clear)
  );

  stream_in u_stream_in (
    .clk_recon    (clk_recon),
    .clk_core     (clk_core),
    .core_reset   (core_reset),
    .stream_close (stream_close),
    .stream_clear (stream_clear),
    .scan_en      (scan_en),
    .rc_tvalid    (rc_tvalid),
    .rc_tready    (rc_tready),
    .rc_tdata     (rc_tdata),
    .rc_tuser     (rc_tuser),
    .rc_tlast     (rc_tlast),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_data    (beat_data),
    .beat_user    (beat_user),
    .beat_last    (beat_last)
  );

  packet_decode u_packet_decode (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_user       (beat_user),
    .beat_last       (beat_last),
    .block_valid     (block_valid),
    .block_ready     (block_ready),
    .block_kind      (block_kind),
    .block_number    (block_number),
    .block_tag       (block_tag),
    .block_data      (block_data),
    .palette_valid   (palette_valid),
    .palette_ready   (palette_ready),
    .palette_busy    (palette_busy),
    .palette_restore (palette_restore),
    .palette_beat    (palette_beat),
    .palette_tag     (palette_tag),
    .palette_data    (palette_data)
  );

  compressor u_compressor (
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .block_valid   (block_valid),
    .block_ready   (block_ready),
    .block_kind    (block_kind),
    .block_number  (block_number),
    .block_tag     (block_tag),
    .block_data    (block_data),
    .event_valid   (event_valid),
    .event_ready   (event_ready),
    .event_kind    (event_kind),
    .event_tile_x  (event_tile_x),
    .event_tile_y  (event_tile_y),
    .event_count   (event_count),
    .event_lines   (event_lines),
    .event_width   (event_width),
    .event_height  (event_height),
    .event_picture (event_picture)
  );

  palette_store u_palette_store (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .palette_valid   (palette_valid),
    .palette_ready   (palette_ready),
    .palette_busy    (palette_busy),
    .palette_restore (palette_restore),
    .palette_beat    (palette_beat),
    .palette_tag     (palette_tag),
    .palette_data    (palette_data),
    .pal_valid       (pal_valid),
    .pal_last        (pal_last),
    .pal_index       (pal_index),
    .pal_data        (pal_data)
  );

  // store side

  // window state from the allocator
  logic                        picture_open;
  logic [7:0]                  picture_width;
  logic [7:0]                  picture_height;
  logic [15:0][3:0]            slot_base;
  logic [6:0]                  oldest_ctu_x;
  logic [6:0]                  oldest_ctu_y;
  logic [6:0]                  newest_ctu_x;
  logic [6:0]                  newest_ctu_y;
  logic [6:0]                  next_ctu_x;
  logic [7:0]                  next_ctu_y;

  // index lookup and index writes
  logic                        index_read_enable;
  logic [3:0][5:0]             index_read_address;
  logic [3:0][63:0]            index_read_data;
  logic [3:0]                  index_write_valid;
  logic [5:0]                  index_write_address;
  logic [15:0]                 index_write_value;
  logic [3:0]                  index_write_groups;

  // pool reads and writes
  logic [3:0]                  pool_read_armed;
  logic [3:0]                  pool_read_start;
  logic                        pool_read_cancel;
  logic [3:0][2:0]             pool_read_count;
  logic [3:0][8:0]             pool_read_pointer;
  logic [3:0]                  pool_write_valid;
  logic [8:0]                  pool_write_line;
  logic [ibcref_pkg::LINE_BITS-1:0] pool_write_data;
  logic [3:0]                  pool_write_ready;

  allocator u_allocator (
    .clk                 (clk_core),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .event_valid         (event_valid),
    .event_ready         (event_ready),
    .event_kind          (event_kind),
    .event_tile_x        (event_tile_x),
    .event_tile_y        (event_tile_y),
    .event_count         (event_count),
    .event_lines         (event_lines),
    .event_width         (event_width),
    .event_height        (event_height),
    .event_picture       (event_picture),
    .picture_open        (picture_open),
    .picture_width       (picture_width),
    .picture_height      (picture_height),
    .slot_base           (slot_base),
    .oldest_ctu_x        (oldest_ctu_x),
    .oldest_ctu_y        (oldest_ctu_y),
    .newest_ctu_x        (newest_ctu_x),
    .newest_ctu_y        (newest_ctu_y),
    .next_ctu_x          (next_ctu_x),
    .next_ctu_y          (next_ctu_y),
    .index_write_valid   (index_write_valid),
    .index_write_address (index_write_address),
    .index_write_value   (index_write_value),
    .index_write_groups  (index_write_groups),
    .pool_write_valid    (pool_write_valid),
    .pool_write_line     (pool_write_line),
    .pool_write_data     (pool_write_data),
    .pool_write_ready    (pool_write_ready),
    .res_valid           (res_valid),
    .res_picture         (res_picture),
    .res_oldest          (res_oldest),
    .res_newest          (res_newest),
    .res_written         (res_written)
  );

  fetch_accept u_fetch_accept (
    .clk                (clk_core),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_x              (req_x),
    .req_y              (req_y),
    .req_picture        (req_picture),
    .picture_open       (picture_open),
    .picture_number     (res_picture),
    .picture_width      (picture_width),
    .picture_height     (picture_height),
    .slot_base          (slot_base),
    .window_valid       (res_valid),
    .oldest_ctu_x       (oldest_ctu_x),
    .oldest_ctu_y       (oldest_ctu_y),
    .newest_ctu_x       (newest_ctu_x),
    .newest_ctu_y       (newest_ctu_y),
    .next_ctu_x         (next_ctu_x),
    .next_ctu_y         (next_ctu_y),
    .index_read_enable  (index_read_enable),
    .index_read_address (index_read_address),
    .index_read_data    (index_read_data),
    .pool_read_armed    (pool_read_armed),
    .pool_read_start    (pool_read_start),
    .pool_read_cancel   (pool_read_cancel),
    .pool_read_count    (pool_read_count),
    .pool_read_pointer  (pool_read_pointer),
    .fetch_valid        (fetch_valid),
    .fetch_error        (fetch_error),
    .fetch_read         (fetch_read),
    .fetch_offset_x     (fetch_offset_x),
    .fetch_offset_y     (fetch_offset_y),
    .fetch_corner_bank  (fetch_corner_bank)
  );

  for (genvar b = 0; b < ibcref_pkg::BANKS; b++) begin : g_store_bank
    index_store u_index_store (
      .clk           (clk_core),
      .core_reset    (core_reset),
      .read_enable   (index_read_enable),
      .read_address  (index_read_address[b]),
      .read_data     (index_read_data[b]),
      .write_valid   (index_write_valid[b]),
      .write_address (index_write_address),
      .write_value   (index_write_value),
      .write_groups  (index_write_groups)
    );

    pool_bank u_pool_bank (
      .clk          (clk_core),
      .core_reset   (core_reset),
      .scan_en      (scan_en),
      .read_armed   (pool_read_armed[b]),
      .read_start   (pool_read_start[b]),
      .read_cancel  (pool_read_cancel),
      .read_count   (pool_read_count[b]),
      .read_pointer (pool_read_pointer[b]),
      .write_valid  (pool_write_valid[b]),
      .write_line   (pool_write_line),
      .write_data   (pool_write_data),
      .write_ready  (pool_write_ready[b]),
      .line_valid   (pool_line_valid[b]),
      .line_data    (pool_line_data[LINE_BITS*b +: LINE_BITS])
    );
  end

  // lanes and crop

  // decoded sub-blocks, decoder d of lane b at 128 * (DECODERS_PER_LANE * b + d)
  logic [BANKS*DECODERS_PER_LANE*128-1:0] lane_samples;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_lane
    lane u_lane (
      .clk         (clk_core),
      .core_reset  (core_reset),
      .scan_en     (scan_en),
      .line_valid  (pool_line_valid[bank]),
      .line_data   (pool_line_data[LINE_BITS*bank +: LINE_BITS]),
      .fetch_valid (fetch_valid),
      .fetch_error (fetch_error),
      .fetch_read  (fetch_read[bank]),
      .samples     (lane_samples[DECODERS_PER_LANE*128*bank +: DECODERS_PER_LANE*128])
    );
  end

  crop u_crop (
    .clk               (clk_core),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .fetch_valid       (fetch_valid),
    .fetch_error       (fetch_error),
    .fetch_offset_x    (fetch_offset_x),
    .fetch_offset_y    (fetch_offset_y),
    .fetch_corner_bank (fetch_corner_bank),
    .lane_samples      (lane_samples),
    .ref_valid         (ref_valid),
    .ref_error         (ref_error),
    .ref_data          (ref_data)
  );

  // chains are stitched by the flow
  assign scan_out = '0;

endmodule
