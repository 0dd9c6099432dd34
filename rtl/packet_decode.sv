// Stream packet decoder
module packet_decode
  import ibcref_pkg::*;
(
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat_data,
  input  logic [25:0]  beat_user,
  input  logic         beat_last,

  output logic         block_valid,
  input  logic         block_ready,
  output logic [1:0]   block_kind,
  output logic [2:0]   block_number,
  output logic [19:0]  block_tag,
  output logic [127:0] block_data,

  output logic         palette_valid,
  input  logic         palette_ready,
  input  logic         palette_busy,
  output logic         palette_restore,
  output logic [3:0]   palette_beat,
  output logic [2:0]   palette_tag,
  output logic [99:0]  palette_data
);

  logic         held_valid;
  logic [127:0] held_data;
  logic [25:0]  held_user;
  logic         held_last;
  logic         held_load;
  logic         held_clock;
  logic         held_starts;
  logic         held_last_ok;
  logic         held_sized;
  logic         held_same_current;
  logic         held_same_previous;
  logic         held_behind;
  logic         held_tile;
  logic         held_picture;
  logic         held_snapshot;
  logic         held_restore;

  logic [3:0]  beat_number;
  logic [1:0]  beat_type;
  logic [3:0]  beat_final;
  logic        same_as_current;
  logic        same_as_held;

  logic [3:0]  number;
  logic [1:0]  packet_type;
  logic [19:0] position;
  logic [7:0]  picture_width;
  logic [7:0]  picture_height;
  logic        continues;
  logic        sequence_ok;
  logic        admitted;
  logic        drop_partial;
  logic        to_block;
  logic        to_palette;
  logic        proceed;
  logic        emit_drop;
  logic        consume;

  logic        in_packet;
  logic        waiting_picture;
  logic [1:0]  current_type;
  logic [19:0] current_position;
  logic [3:0]  next_number;

  // hold one beat from the FIFO
  // The register keeps the FIFO output select out of the decode path, and
  // the units behind take their inputs straight from it.
  assign held_load  = beat_valid && beat_ready;
  assign beat_ready = !held_valid || consume;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      held_valid <= 1'b0;
    end else if (beat_ready) begin
      held_valid <= beat_valid;
    end
  end

  clock_gate u_held_gate (
    .clk         (clk_core),
    .enable      (held_load),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  // check what depends on the beat alone as it leaves the FIFO
  assign beat_number    = beat_user[3:0];
  assign beat_type      = beat_user[5:4];
  assign picture_width  = beat_data[7:0];
  assign picture_height = beat_data[15:8];

  always_comb begin
    case (beat_type)
      PACKET_TILE:     beat_final = 4'd5;
      PACKET_SNAPSHOT: beat_final = 4'd15;
      default:         beat_final = 4'd0;
    endcase
  end

  // compare with the packet state both as it is and as this cycle leaves it
  // Both compares run from the FIFO output and are picked behind the
  // register, so neither the 26-bit compare nor consume sits in the other's path.
  assign same_as_current = {beat_type, beat_user[25:6], beat_number} == {current_type, current_position, next_number};
  assign same_as_held    = {beat_type, beat_user[25:6], beat_number} == {packet_type, position, number + 4'd1};

  always_ff @(posedge held_clock) begin
    held_data          <= beat_data;
    held_user          <= beat_user;
    held_last          <= beat_last;
    held_starts        <= beat_number == 4'd0;
    held_last_ok       <= beat_last == (beat_number == beat_final);
    held_sized         <= (picture_width[7] ? picture_width[6:0] == '0 : picture_width[6:0] != '0)
                       && (picture_height[7] ? picture_height[6:0] == '0 : picture_height[6:0] != '0);
    held_same_current  <= same_as_current;
    held_same_previous <= same_as_held;
    held_behind        <= consume;
    held_tile          <= beat_type == PACKET_TILE;
    held_picture       <= beat_type == PACKET_PICTURE;
    held_snapshot      <= beat_type == PACKET_SNAPSHOT;
    held_restore       <= beat_type == PACKET_RESTORE;
  end

  assign number      = held_user[3:0];
  assign packet_type = held_user[5:4];
  assign position    = held_user[25:6];

  // check the beat against the packet in progress
  assign continues   = in_packet && (held_behind ? held_same_previous : held_same_current);
  assign sequence_ok = (held_starts || continues) && held_last_ok;

  // admit only a legal picture start while waiting after reset
  assign admitted = sequence_ok && (held_picture ? held_sized : !waiting_picture);

  // drop a partial tile before the beat that ends it
  // The beat itself is looked at again in the next cycle with no packet in
  // progress, so a beat 0 that ends a tile still starts its own packet.
  assign drop_partial = in_packet && current_type == PACKET_TILE && !(continues && held_last_ok);

  assign to_block   = admitted && (held_tile || held_picture);
  assign to_palette = admitted && (held_snapshot || held_restore);

  // hold every packet behind a palette readout
  assign proceed   = held_valid && !palette_busy;
  assign emit_drop = proceed && drop_partial && block_ready;
  assign consume   = proceed && !drop_partial && (to_block ? block_ready : (!to_palette || palette_ready));

  // track the packet in progress
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      in_packet       <= 1'b0;
      waiting_picture <= 1'b1;
    end else if (emit_drop) begin
      in_packet <= 1'b0;
    end else if (consume) begin
      in_packet <= admitted && !held_last;
      if (admitted && held_picture) begin
        waiting_picture <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (consume) begin
      current_type     <= packet_type;
      current_position <= position;
      next_number      <= number + 4'd1;
    end
  end

  // offer sub-blocks, drops and picture starts to the compressor
  assign block_valid  = proceed && (drop_partial || to_block);
  assign block_number = number[2:0];
  assign block_data   = held_data;

  always_comb begin
    if (drop_partial) begin
      block_kind = EVENT_DROPPED;
      block_tag  = current_position;
    end else if (held_picture) begin
      block_kind = EVENT_PICTURE;
      block_tag  = {2'b00, held_data[17:0]};
    end else begin
      block_kind = EVENT_TILE;
      block_tag  = position;
    end
  end

  // offer snapshot beats and restores to the palette store
  assign palette_valid   = proceed && !drop_partial && to_palette;
  assign palette_restore = held_restore;
  assign palette_beat    = number;
  assign palette_tag     = position[12:10];

  // keep the 25 used bits of each 32-bit entry
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    assign palette_data[25*entry +: 25] = held_data[32*entry +: 25];
  end

endmodule
