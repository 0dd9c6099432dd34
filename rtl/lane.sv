// Fetch lane
module lane
  import ibcref_pkg::*;
(
  input  logic                               clk,
  input  logic                               core_reset,
  input  logic                               scan_en,

  input  logic                               line_valid,
  input  logic [LINE_BITS-1:0]               line_data,

  input  logic                               fetch_valid,
  input  logic                               fetch_error,
  input  logic                               fetch_read,

  output logic [DECODERS_PER_LANE*128-1:0]   samples
);

  localparam int FIELDS          = 6;
  localparam int OFFSET_UNITS    = 48;
  localparam int UPCOMING_FIELDS = FIELDS - 2 * DECODERS_PER_LANE;
  localparam int LAST_CYCLE      = DECODE_INTERVAL - 1;

  // Slot k of the next tile can load at the end of decode cycle k, so slots 0 to LAST_CYCLE - 1
  // are copied aside at that edge.
  localparam int SPILLS          = LAST_CYCLE;

  // Width is one-hot for 1, 2, 4 and 8 bits. Position is the field's first unit after bit 80.
  // Digits split a position into base-3 steps of 9, 3 and 1 units.
  typedef logic [3:0] width_t;
  typedef logic [5:0] position_t;
  typedef logic [10:0] digits_t;

  logic [2:0]                  line_index;

  width_t                      header_width_next [FIELDS];
  logic [7:0]                  header_minimum_next [FIELDS];
  position_t                   header_position_next [FIELDS];
  width_t                      header_width [FIELDS];
  logic [7:0]                  header_minimum [FIELDS];
  position_t                   header_position [FIELDS];
  logic                        header_load;
  logic                        header_clock;

  logic [6:0]                  slot_load;
  logic [6:0]                  slot_clock;
  logic [47:0]                 slot_first;
  logic [LINE_BITS-1:0]        slot_middle [5];
  logic [79:0]                 slot_last;
  logic [16*OFFSET_UNITS-1:0]  offsets;
  logic [16*OFFSET_UNITS-1:0]  source;

  logic                        decode_start;
  logic                        decode_active;
  logic                        decode_first;
  logic [2:0]                  decode_cycle;
  logic [3:0]                  plan_source;
  logic                        plan_load;
  logic                        plan_clock;

  width_t                      plan_width [DECODERS_PER_LANE];
  logic [7:0]                  plan_minimum [DECODERS_PER_LANE];
  digits_t                     plan_digits [DECODERS_PER_LANE];
  width_t                      plan_width_next [DECODERS_PER_LANE];
  logic [7:0]                  plan_minimum_next [DECODERS_PER_LANE];
  digits_t                     plan_digits_next [DECODERS_PER_LANE];

  logic [127:0]                tap [DECODERS_PER_LANE];

  // map a width code to its one-hot form
  function automatic width_t width_onehot(input logic [2:0] code);
    width_t onehot;
    case (code)
      3'd1:    onehot = 4'b0001;
      3'd2:    onehot = 4'b0010;
      3'd3:    onehot = 4'b0100;
      3'd4:    onehot = 4'b1000;
      default: onehot = 4'b0000;
    endcase
    return onehot;
  endfunction

  // split a unit position into base-3 digits
  function automatic digits_t position_digits(input position_t position);
    logic [4:0] nines;
    logic [2:0] threes;
    logic [2:0] ones;
    nines  = 5'b00001 << (position / 6'd9);
    threes = 3'b001 << ((position / 6'd3) % 6'd3);
    ones   = 3'b001 << (position % 6'd3);
    return {nines, threes, ones};
  endfunction

  // count the lines of each tile
  always_ff @(posedge clk) begin
    if (core_reset) begin
      line_index <= '0;
    end else if (fetch_valid && fetch_read) begin
      line_index <= '0;
    end else if (line_valid) begin
      line_index <= line_index + 3'd1;
    end
  end

  // decode the header of line 0 and place each field after the ones before it
  for (genvar f = 0; f < FIELDS; f++) begin : g_header
    assign header_minimum_next[f] = line_data[11*f +: 8];
    assign header_width_next[f]   = width_onehot(line_data[11*f+8 +: 3]);

    if (f == 0) begin : g_first
      assign header_position_next[f] = '0;
    end else begin : g_later
      assign header_position_next[f] = header_position_next[f-1] + position_t'(header_width_next[f-1]);
    end
  end

  assign header_load = line_valid && (line_index == 3'd0);

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_load),
    .test_enable (scan_en),
    .gated_clk   (header_clock)
  );

  always_ff @(posedge header_clock) begin
    for (int f = 0; f < FIELDS; f++) begin
      header_width[f]    <= header_width_next[f];
      header_minimum[f]  <= header_minimum_next[f];
      header_position[f] <= header_position_next[f];
    end
  end

  // assemble the offset units, one slot a line
  for (genvar k = 0; k < 7; k++) begin : g_slot
    assign slot_load[k] = line_valid && (line_index == 3'(k));

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load[k]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock[k])
    );
  end

  always_ff @(posedge slot_clock[0]) begin
    slot_first <= line_data[127:80];
  end

  for (genvar k = 1; k < 6; k++) begin : g_middle
    logic [LINE_BITS-1:0] slot;

    always_ff @(posedge slot_clock[k]) begin
      slot <= line_data;
    end

    assign slot_middle[k-1] = slot;
  end

  // units past 47 of the last line are always padding
  always_ff @(posedge slot_clock[6]) begin
    slot_last <= line_data[79:0];
  end

  assign offsets = {slot_last, slot_middle[4], slot_middle[3], slot_middle[2], slot_middle[1],
                    slot_middle[0], slot_first};

  // sequence the decode cycles from the cycle of the last line
  assign decode_start = fetch_valid && fetch_read && !fetch_error;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      decode_active <= 1'b0;
      decode_cycle  <= '0;
    end else if (decode_start) begin
      decode_active <= 1'b1;
      decode_cycle  <= '0;
    end else if (decode_active) begin
      decode_active <= (decode_cycle != 3'(LAST_CYCLE));
      decode_cycle  <= decode_cycle + 3'd1;
    end
  end

  // keep the early slots before the next tile overwrites them
  assign source[16*OFFSET_UNITS-1:16*(8*SPILLS-5)] = offsets[16*OFFSET_UNITS-1:16*(8*SPILLS-5)];

  for (genvar k = 0; k < SPILLS; k++) begin : g_spill
    localparam int LOW  = (k == 0) ? 0 : 16 * (8 * k - 5);
    localparam int HIGH = 16 * (8 * k + 3);

    logic [HIGH-LOW-1:0] copy;
    logic                copy_load;
    logic                copy_clock;
    logic                copy_used;
    logic                copy_fresh;

    assign copy_load = decode_active && (decode_cycle == 3'(k));

    clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (copy_load),
      .test_enable (scan_en),
      .gated_clk   (copy_clock)
    );

    always_ff @(posedge copy_clock) begin
      copy <= offsets[HIGH-1:LOW];
    end

    // Both selects come from flops, so the choice is one AND-OR cell a bit.
    always_ff @(posedge clk) begin
      if (decode_start) begin
        copy_used  <= 1'b0;
        copy_fresh <= 1'b1;
      end else if (copy_load) begin
        copy_used  <= 1'b1;
        copy_fresh <= 1'b0;
      end
    end

    assign source[HIGH-1:LOW] = (copy & {(HIGH-LOW){copy_used}})
                              | (offsets[HIGH-1:LOW] & {(HIGH-LOW){copy_fresh}});
  end

  // Plan each cycle's fields one cycle ahead: the first fields from the header, or from the line
  // itself for a one-line tile, the next ones from the header during the first cycle, and the
  // rest from a queue. The sources are finished digits joined by AND-OR, so synthesis keeps one
  // digit decoder each and the late start and line selects only reach the last gate.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      decode_first <= 1'b0;
    end else begin
      decode_first <= decode_start;
    end
  end

  assign plan_source[0] = decode_start && header_load;
  assign plan_source[1] = decode_start && !header_load;
  assign plan_source[2] = !decode_start && decode_first;
  assign plan_source[3] = !decode_start && !decode_first;

  for (genvar d = 0; d < DECODERS_PER_LANE; d++) begin : g_plan
    width_t     width [4];
    logic [7:0] minimum [4];
    digits_t    digits [4];

    assign width[0]   = header_width_next[d];
    assign minimum[0] = header_minimum_next[d];
    assign digits[0]  = position_digits(header_position_next[d]);
    assign width[1]   = header_width[d];
    assign minimum[1] = header_minimum[d];
    assign digits[1]  = position_digits(header_position[d]);
    assign width[2]   = header_width[DECODERS_PER_LANE + d];
    assign minimum[2] = header_minimum[DECODERS_PER_LANE + d];
    assign digits[2]  = position_digits(header_position[DECODERS_PER_LANE + d]);

    if (UPCOMING_FIELDS > 0) begin : g_later
      assign width[3]   = g_queue.queue_width[d];
      assign minimum[3] = g_queue.queue_minimum[d];
      assign digits[3]  = position_digits(g_queue.queue_position[d]);
    end else begin : g_none
      assign width[3]   = '0;
      assign minimum[3] = '0;
      assign digits[3]  = '0;
    end

    always_comb begin
      plan_width_next[d]   = '0;
      plan_minimum_next[d] = '0;
      plan_digits_next[d]  = '0;
      for (int k = 0; k < 4; k++) begin
        plan_width_next[d]   = plan_width_next[d] | (width[k] & {4{plan_source[k]}});
        plan_minimum_next[d] = plan_minimum_next[d] | (minimum[k] & {8{plan_source[k]}});
        plan_digits_next[d]  = plan_digits_next[d] | (digits[k] & {11{plan_source[k]}});
      end
    end
  end

  // shift the queue by one cycle's fields
  if (UPCOMING_FIELDS > 0) begin : g_queue
    width_t     queue_width [UPCOMING_FIELDS];
    logic [7:0] queue_minimum [UPCOMING_FIELDS];
    position_t  queue_position [UPCOMING_FIELDS];

    always_ff @(posedge plan_clock) begin
      for (int c = 0; c < UPCOMING_FIELDS; c++) begin
        if (decode_first) begin
          queue_width[c]    <= header_width[2 * DECODERS_PER_LANE + c];
          queue_minimum[c]  <= header_minimum[2 * DECODERS_PER_LANE + c];
          queue_position[c] <= header_position[2 * DECODERS_PER_LANE + c];
        end else if (c + DECODERS_PER_LANE < UPCOMING_FIELDS) begin
          queue_width[c]    <= queue_width[c + DECODERS_PER_LANE];
          queue_minimum[c]  <= queue_minimum[c + DECODERS_PER_LANE];
          queue_position[c] <= queue_position[c + DECODERS_PER_LANE];
        end
      end
    end
  end

  assign plan_load = decode_start || (decode_active && decode_cycle != 3'(LAST_CYCLE));

  clock_gate u_plan_gate (
    .clk         (clk),
    .enable      (plan_load),
    .test_enable (scan_en),
    .gated_clk   (plan_clock)
  );

  always_ff @(posedge plan_clock) begin
    for (int d = 0; d < DECODERS_PER_LANE; d++) begin
      plan_width[d]   <= plan_width_next[d];
      plan_minimum[d] <= plan_minimum_next[d];
      plan_digits[d]  <= plan_digits_next[d];
    end
  end

  // tap and decode each field, decoder d taking fields d, d + D and so on
  for (genvar d = 0; d < DECODERS_PER_LANE; d++) begin : g_decoder
    localparam int MAX_POSITION = 8 * (FIELDS - DECODERS_PER_LANE + d);
    localparam int TAP_UNITS    = (MAX_POSITION + 8 < OFFSET_UNITS) ? MAX_POSITION + 8 : OFFSET_UNITS;

    lane_shifter #(
      .IN_UNITS  (TAP_UNITS),
      .OUT_UNITS (8),
      .MAX_SHIFT (MAX_POSITION)
    ) u_tap (
      .data_in  (source[16*TAP_UNITS-1:0]),
      .ones     (plan_digits[d][2:0]),
      .threes   (plan_digits[d][5:3]),
      .nines    (plan_digits[d][10:6]),
      .data_out (tap[d])
    );

    decoder u_decoder (
      .clk        (clk),
      .core_reset (core_reset),
      .scan_en    (scan_en),
      .load       (decode_active),
      .field      (tap[d]),
      .width      (plan_width[d]),
      .minimum    (plan_minimum[d]),
      .samples    (samples[128*d +: 128])
    );
  end

endmodule
