// Reconstruction stream port and clock-crossing FIFO
module stream_in (
  input  logic         clk_recon,
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         stream_close,
  input  logic         stream_clear,
  input  logic         scan_en,

  input  logic         rc_tvalid,
  output logic         rc_tready,
  input  logic [127:0] rc_tdata,
  input  logic [31:0]  rc_tuser,
  input  logic         rc_tlast,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [127:0] beat_data,
  output logic [25:0]  beat_user,
  output logic         beat_last
);

  localparam int ENTRIES    = 8;
  localparam int ENTRY_BITS = 1 + 26 + 128;

  logic [ENTRY_BITS-1:0] storage [ENTRIES];
  logic [5:0]            unused_user;

  logic [3:0] write_pointer;
  logic [3:0] write_pointer_next;
  logic [3:0] write_gray;
  logic [3:0] write_gray_core;
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic [3:0] read_gray;
  logic [7:0] read_select;
  logic [3:0] read_gray_recon;
  logic [3:0] read_pointer_recon;
  logic       space_next;
  logic       write;
  logic       read;

  assign write              = rc_tvalid && rc_tready;
  assign write_pointer_next = write_pointer + {3'd0, write};

  // advance the write pointer
  always_ff @(posedge clk_recon) begin
    if (stream_clear) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // synchronize the read pointer
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_read_sync
    sync_cell u_sync (
      .clk      (clk_recon),
      .data_in  (read_gray[bit_index]),
      .data_out (read_gray_recon[bit_index])
    );
  end

  // convert it to binary
  assign read_pointer_recon[3] = read_gray_recon[3];
  assign read_pointer_recon[2] = read_pointer_recon[3] ^ read_gray_recon[2];
  assign read_pointer_recon[1] = read_pointer_recon[2] ^ read_gray_recon[1];
  assign read_pointer_recon[0] = read_pointer_recon[1] ^ read_gray_recon[0];

  // open the port only while an entry is surely free after this edge
  // The synchronized read pointer lags, so the estimate errs towards full.
  assign space_next = write_pointer_next - read_pointer_recon != 4'd8;

  always_ff @(posedge clk_recon) begin
    rc_tready <= !stream_close && space_next;
  end

  // store accepted beats
  // Entries are clocked only on their own write and are never reset, so a
  // recon reset leaves every accepted beat in place.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                  entry_clock;
    logic [ENTRY_BITS-1:0] entry_data;

    clock_gate u_gate (
      .clk         (clk_recon),
      .enable      (write && write_pointer[2:0] == entry),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= {rc_tlast, rc_tuser[25:0], rc_tdata};
    end

    assign storage[entry] = entry_data;
  end

  // leave the reserved user bits unstored
  assign unused_user = rc_tuser[31:26];

  // synchronize the write pointer
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_write_sync
    sync_cell u_sync (
      .clk      (clk_core),
      .data_in  (write_gray[bit_index]),
      .data_out (write_gray_core[bit_index])
    );
  end

  assign beat_valid = read_gray != write_gray_core;
  assign read       = beat_valid && beat_ready;

  // advance the read pointer
  assign read_pointer_next = read_pointer + 4'd1;

  // keep a one-hot copy of the read pointer
  // The copy drives the output select directly, so the select sits behind
  // one fanout tree instead of a decoder between two trees.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      read_pointer <= '0;
      read_gray    <= '0;
      read_select  <= 8'd1;
    end else if (read) begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
      read_select  <= {read_select[6:0], read_select[7]};
    end
  end

  // present the oldest entry
  always_comb begin
    {beat_last, beat_user, beat_data} = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      {beat_last, beat_user, beat_data} |= storage[entry] & {ENTRY_BITS{read_select[entry]}};
    end
  end

endmodule
