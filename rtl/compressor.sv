// Tile compressor
module compressor
  import ibcref_pkg::*;
(
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         block_valid,
  output logic         block_ready,
  input  logic [1:0]   block_kind,
  input  logic [2:0]   block_number,
  input  logic [19:0]  block_tag,
  input  logic [127:0] block_data,

  output logic         event_valid,
  input  logic         event_ready,
  output logic [1:0]   event_kind,
  output logic [9:0]   event_tile_x,
  output logic [9:0]   event_tile_y,
  output logic [2:0]   event_count,
  output logic [895:0] event_lines,
  output logic [7:0]   event_width,
  output logic [7:0]   event_height,
  output logic [1:0]   event_picture
);

  localparam int SAMPLES      = 16;
  localparam int OFFSET_UNITS = 48;

  function automatic logic [7:0] smaller(input logic [7:0] left, input logic [7:0] right);
    return (left < right) ? left : right;
  endfunction

  function automatic logic [7:0] larger(input logic [7:0] left, input logic [7:0] right);
    return (left < right) ? right : left;
  endfunction

  logic          advance;

  // stage 1: pair minima and maxima
  logic          valid_1;
  logic [1:0]    kind_1;
  logic [2:0]    number_1;
  logic [19:0]   tag_1;
  logic [7:0]    samples_1 [SAMPLES];
  logic [7:0]    low_1 [4];
  logic [7:0]    high_1 [4];
  logic [7:0]    pair_low [8];
  logic [7:0]    pair_high [8];
  logic          clock_1;

  // stage 2: sub-block minimum and maximum
  logic          valid_2;
  logic [1:0]    kind_2;
  logic [2:0]    number_2;
  logic [19:0]   tag_2;
  logic [7:0]    samples_2 [SAMPLES];
  logic [7:0]    minimum_2;
  logic [7:0]    maximum_2;
  logic          clock_2;

  // stage 3: width code and offsets
  logic          valid_3;
  logic [1:0]    kind_3;
  logic [2:0]    number_3;
  logic [19:0]   tag_3;
  logic [7:0]    offsets_3 [SAMPLES];
  logic [3:0]    units_3;
  logic [7:0]    fine_3;
  logic [7:0]    minimum_3;
  logic [2:0]    coarse_3;
  logic [5:0]    finish_3;
  logic [7:0]    range;
  logic [3:0]    units;
  logic [5:0]    start;
  logic [5:0]    fill;
  logic          clock_3;

  // stage 4: field aligned within a 128-bit group
  logic          valid_4;
  logic [1:0]    kind_4;
  logic [2:0]    number_4;
  logic [19:0]   tag_4;
  logic [10:0]   entry_4;
  logic [239:0]  shifted_4;
  logic [5:0]    group_4;
  logic          first_4;
  logic [5:0]    finish_4;
  logic [127:0]  field;
  logic [239:0]  aligned;
  logic [2:0]    code_4;
  logic          clock_4;

  // event register, also the packing buffer
  logic [65:0]   header;
  logic [767:0]  offsets;
  logic [767:0]  placed;
  logic [19:0]   event_tag;
  logic          tile_4;
  logic          complete_4;
  logic          lines_load;
  logic          lines_clock;

  // stall while a finished event waits for the allocator
  // The event register is also the packing buffer, so the next tile waits in
  // the pipeline until the allocator takes the event.
  assign advance     = !(valid_4 && event_valid && !event_ready);
  assign block_ready = advance;

  // order each sample pair
  for (genvar pair = 0; pair < 8; pair++) begin : g_pair
    assign pair_low[pair]  = smaller(block_data[16*pair +: 8], block_data[16*pair+8 +: 8]);
    assign pair_high[pair] = larger(block_data[16*pair +: 8], block_data[16*pair+8 +: 8]);
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      valid_1 <= 1'b0;
    end else if (advance) begin
      valid_1 <= block_valid;
    end
  end

  clock_gate u_gate_1 (
    .clk         (clk_core),
    .enable      (advance && block_valid),
    .test_enable (scan_en),
    .gated_clk   (clock_1)
  );

  always_ff @(posedge clock_1) begin
    kind_1   <= block_kind;
    number_1 <= block_number;
    tag_1    <= block_tag;
    for (int sample = 0; sample < SAMPLES; sample++) begin
      samples_1[sample] <= block_data[8*sample +: 8];
    end
    for (int quad = 0; quad < 4; quad++) begin
      low_1[quad]  <= smaller(pair_low[2*quad], pair_low[2*quad+1]);
      high_1[quad] <= larger(pair_high[2*quad], pair_high[2*quad+1]);
    end
  end

  // reduce to one minimum and maximum
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      valid_2 <= 1'b0;
    end else if (advance) begin
      valid_2 <= valid_1;
    end
  end

  clock_gate u_gate_2 (
    .clk         (clk_core),
    .enable      (advance && valid_1),
    .test_enable (scan_en),
    .gated_clk   (clock_2)
  );

  always_ff @(posedge clock_2) begin
    kind_2    <= kind_1;
    number_2  <= number_1;
    tag_2     <= tag_1;
    samples_2 <= samples_1;
    minimum_2 <= smaller(smaller(low_1[0], low_1[1]), smaller(low_1[2], low_1[3]));
    maximum_2 <= larger(larger(high_1[0], high_1[1]), larger(high_1[2], high_1[3]));
  end

  // pick the narrowest width that holds the range
  assign range = maximum_2 - minimum_2;

  always_comb begin
    if (range == 8'd0) begin
      units = 4'd0;
    end else if (range == 8'd1) begin
      units = 4'd1;
    end else if (range < 8'd4) begin
      units = 4'd2;
    end else if (range < 8'd16) begin
      units = 4'd4;
    end else begin
      units = 4'd8;
    end
  end

  // place the field after those of the earlier sub-blocks
  assign start = (number_2 == 3'd0) ? 6'd0 : fill;

  // Reset the fill count although its value at beat 0 is never used, because
  // the gate netlist otherwise carries an unknown from it into the line valids.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      fill <= 6'd0;
    end else if (advance && valid_2 && kind_2 == EVENT_TILE) begin
      fill <= start + {2'b00, units};
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      valid_3 <= 1'b0;
    end else if (advance) begin
      valid_3 <= valid_2;
    end
  end

  clock_gate u_gate_3 (
    .clk         (clk_core),
    .enable      (advance && valid_2),
    .test_enable (scan_en),
    .gated_clk   (clock_3)
  );

  always_ff @(posedge clock_3) begin
    kind_3    <= kind_2;
    number_3  <= number_2;
    tag_3     <= tag_2;
    units_3   <= units;
    fine_3    <= 8'd1 << start[2:0];
    minimum_3 <= minimum_2;
    coarse_3  <= start[5:3];
    finish_3  <= start + {2'b00, units};
    for (int sample = 0; sample < SAMPLES; sample++) begin
      offsets_3[sample] <= samples_2[sample] - minimum_2;
    end
  end

  // pack the offsets at the chosen width
  // The width arrives one-hot (units of 1, 2, 4 or 8 bits a sample, none for
  // width 0), so each field bit is a single AND-OR.
  always_comb begin
    field = '0;
    for (int sample = 0; sample < SAMPLES; sample++) begin
      field[sample]        |= units_3[0] & offsets_3[sample][0];
      field[2*sample +: 2] |= {2{units_3[1]}} & offsets_3[sample][1:0];
      field[4*sample +: 4] |= {4{units_3[2]}} & offsets_3[sample][3:0];
      field[8*sample +: 8] |= {8{units_3[3]}} & offsets_3[sample];
    end
  end

  // shift by the 16-bit units within a 128-bit group, one-hot
  always_comb begin
    aligned = '0;
    for (int shift = 0; shift < 8; shift++) begin
      aligned |= {240{fine_3[shift]}} & ({112'd0, field} << (16 * shift));
    end
  end

  // encode the width for the header
  assign code_4 = {units_3[3], units_3[2] || units_3[1], units_3[2] || units_3[0]};

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      valid_4 <= 1'b0;
    end else if (advance) begin
      valid_4 <= valid_3;
    end
  end

  clock_gate u_gate_4 (
    .clk         (clk_core),
    .enable      (advance && valid_3),
    .test_enable (scan_en),
    .gated_clk   (clock_4)
  );

  always_ff @(posedge clock_4) begin
    kind_4    <= kind_3;
    number_4  <= number_3;
    tag_4     <= tag_3;
    entry_4   <= {code_4, minimum_3};
    shifted_4 <= aligned;
    group_4   <= 6'd1 << coarse_3;
    first_4   <= number_3 == 3'd0;
    finish_4  <= finish_3;
  end

  // shift by whole groups, one-hot in stage 4
  // A unit can come from only two places of the stage 4 field, so each
  // offset bit is a two-way select rather than a full shifter.
  for (genvar unit = 0; unit < OFFSET_UNITS; unit++) begin : g_place
    localparam int GROUP = unit / 8;
    localparam int PLACE = unit % 8;

    if (GROUP > 0 && PLACE < 7) begin : g_two
      assign placed[16*unit +: 16] = ({16{group_4[GROUP]}} & shifted_4[16*PLACE +: 16])
                                   | ({16{group_4[GROUP-1]}} & shifted_4[16*(PLACE+8) +: 16]);
    end else begin : g_one
      assign placed[16*unit +: 16] = {16{group_4[GROUP]}} & shifted_4[16*PLACE +: 16];
    end
  end

  assign tile_4     = kind_4 == EVENT_TILE;
  assign complete_4 = !tile_4 || number_4 == 3'd5;
  assign lines_load = advance && valid_4 && tile_4;

  clock_gate u_lines_gate (
    .clk         (clk_core),
    .enable      (lines_load),
    .test_enable (scan_en),
    .gated_clk   (lines_clock)
  );

  // merge the field and its header entry
  always_ff @(posedge lines_clock) begin
    for (int entry = 0; entry < 6; entry++) begin
      if (number_4 == 3'(entry)) begin
        header[11*entry +: 11] <= entry_4;
      end
    end
    if (first_4) begin
      offsets <= placed;
    end else begin
      offsets <= offsets | placed;
    end
  end

  // finish the event
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      event_valid <= 1'b0;
    end else if (advance && valid_4 && complete_4) begin
      event_valid <= 1'b1;
    end else if (event_ready) begin
      event_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (advance && valid_4 && complete_4) begin
      event_kind  <= kind_4;
      event_tag   <= tag_4;
      // round the 5 header units and the fields up to whole lines
      event_count <= 3'((7'(finish_4) + 7'd12) >> 3);
    end
  end

  // share the tag between tile position and picture size
  assign event_tile_x  = event_tag[9:0];
  assign event_tile_y  = event_tag[19:10];
  assign event_width   = event_tag[7:0];
  assign event_height  = event_tag[15:8];
  assign event_picture = event_tag[17:16];
  assign event_lines   = {48'd0, offsets, 14'd0, header};

endmodule
