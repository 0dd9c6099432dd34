// Allocator
module allocator
  import ibcref_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 scan_en,

  input  logic                 event_valid,
  output logic                 event_ready,
  input  logic [1:0]           event_kind,
  input  logic [9:0]           event_tile_x,
  input  logic [9:0]           event_tile_y,
  input  logic [2:0]           event_count,
  input  logic [TILE_BITS-1:0] event_lines,
  input  logic [7:0]           event_width,
  input  logic [7:0]           event_height,
  input  logic [1:0]           event_picture,

  output logic                 picture_open,
  output logic [7:0]           picture_width,
  output logic [7:0]           picture_height,
  output logic [15:0][3:0]     slot_base,
  output logic [6:0]           oldest_ctu_x,
  output logic [6:0]           oldest_ctu_y,
  output logic [6:0]           newest_ctu_x,
  output logic [6:0]           newest_ctu_y,
  output logic [6:0]           next_ctu_x,
  output logic [7:0]           next_ctu_y,

  output logic [3:0]           index_write_valid,
  output logic [5:0]           index_write_address,
  output logic [15:0]          index_write_value,
  output logic [3:0]           index_write_groups,

  output logic [3:0]           pool_write_valid,
  output logic [8:0]           pool_write_line,
  output logic [LINE_BITS-1:0] pool_write_data,
  input  logic [3:0]           pool_write_ready,

  output logic                 res_valid,
  output logic [1:0]           res_picture,
  output logic [13:0]          res_oldest,
  output logic [13:0]          res_newest,
  output logic [63:0]          res_written
);

  typedef enum logic [3:0] {
    IDLE,
    SETTLE,
    CLASSIFY,
    CLEAR,
    HOLD,
    PUBLISH,
    ROOM,
    WRITE,
    INDEX,
    MARK,
    TAKE
  } state_t;

  // free lines may be written from the clear plus 8, which the write handshake reaches 2 edges later
  localparam logic [2:0] FENCE_CYCLES = 3'd6;

  state_t      state;
  logic [1:0]  clear_word;
  logic [2:0]  line_index;
  logic [2:0]  fence;
  logic [4:0]  resident;
  logic [8:0]  ring_head [4];
  logic [9:0]  ring_used [4];
  logic [9:0]  slot_lines [16][4];

  logic [6:0]  event_ctu_x;
  logic [6:0]  event_ctu_y;
  logic [1:0]  event_bank;
  logic [5:0]  event_tile;
  logic [11:0] product_low;
  logic [10:0] product_high;
  logic [6:0]  product_ctu_x;
  logic [13:0] event_raster;
  logic [3:0]  event_slot;

  logic        event_outside;
  logic        event_at_newest;
  logic        event_at_next;
  logic        event_before_next;
  logic        event_open;
  logic        event_jump;
  logic        slot_taken;
  logic [6:0]  after_ctu_x;
  logic [7:0]  after_ctu_y;
  logic [6:0]  after_oldest_x;
  logic [6:0]  after_oldest_y;
  logic [3:0]  oldest_slot;
  logic [9:0]  room_needed;
  logic        room_short;
  logic        room_full;
  logic        write_taken;
  logic        last_line;

  logic        evict_oldest;
  logic        evict_all;
  logic        open_ctu;
  logic        start_picture;
  logic        place_tile;
  logic        mark_tile;

  logic        written_valid [2];
  logic        written_set [2];
  logic [5:0]  written_tile [2];
  logic        table_clock;
  logic [15:0][3:0] slot_base_new;

  // decode the event position
  assign event_ctu_x = event_tile_x[9:3];
  assign event_ctu_y = event_tile_y[9:3];
  assign event_bank  = {event_tile_y[0], event_tile_x[0]};
  assign event_tile  = {event_tile_y[2:0], event_tile_x[2:0]};

  // Form the raster index in two stages while the event settles, because no fetch path needs it.
  always_ff @(posedge clk) begin
    product_low   <= event_ctu_y[3:0] * picture_width;
    product_high  <= event_ctu_y[6:4] * picture_width;
    product_ctu_x <= event_ctu_x;
    event_raster  <= 14'({product_high, 4'b0000} + {3'b000, product_low} + {8'b00000000, product_ctu_x});
  end

  assign event_slot = event_raster[3:0];

  // compare the event CTU with the window
  assign event_outside     = ({1'b0, event_ctu_x} >= picture_width) || ({1'b0, event_ctu_y} >= picture_height);
  assign event_at_newest   = res_valid && (event_ctu_x == newest_ctu_x) && (event_ctu_y == newest_ctu_y);
  assign event_at_next     = (event_ctu_x == next_ctu_x) && ({1'b0, event_ctu_y} == next_ctu_y);
  assign event_before_next = ({1'b0, event_ctu_y} < next_ctu_y)
                          || (({1'b0, event_ctu_y} == next_ctu_y) && (event_ctu_x < next_ctu_x));
  assign event_open        = !event_at_newest && !event_before_next;
  assign event_jump        = !event_at_next;
  assign slot_taken        = (resident == 5'd16);

  // step CTU positions in raster order
  assign after_ctu_x    = ({1'b0, event_ctu_x} + 8'd1 == picture_width) ? 7'd0 : event_ctu_x + 7'd1;
  assign after_ctu_y    = ({1'b0, event_ctu_x} + 8'd1 == picture_width) ? {1'b0, event_ctu_y} + 8'd1 : {1'b0, event_ctu_y};
  assign after_oldest_x = ({1'b0, oldest_ctu_x} + 8'd1 == picture_width) ? 7'd0 : oldest_ctu_x + 7'd1;
  assign after_oldest_y = ({1'b0, oldest_ctu_x} + 8'd1 == picture_width) ? oldest_ctu_y + 7'd1 : oldest_ctu_y;
  assign oldest_slot    = res_oldest[3:0];

  // check the ring of the tile's bank
  assign room_needed = ring_used[event_bank] + {7'b0000000, event_count};
  assign room_short  = (room_needed > 10'd512);
  assign room_full   = room_short && (resident == 5'd1);

  // Evict in one place so that every clear starts the fence. A CTU open evicts the slot's previous
  // CTU, which is always the oldest when sixteen are resident.
  always_comb begin
    start_picture = 1'b0;
    evict_all     = 1'b0;
    evict_oldest  = 1'b0;
    if (state == CLASSIFY) begin
      if (event_kind == EVENT_PICTURE) begin
        start_picture = 1'b1;
      end else if (picture_open && !event_outside && event_open) begin
        evict_all    = res_valid && event_jump;
        evict_oldest = !event_jump && slot_taken;
      end
    end
    if (state == ROOM) begin
      evict_oldest = room_short && !room_full;
    end
  end

  assign open_ctu       = (state == PUBLISH);

  // write the lines to the pool
  assign last_line       = (line_index == event_count - 3'd1);
  assign pool_write_line = ring_head[event_bank] + {6'b000000, line_index};
  assign pool_write_data = event_lines[LINE_BITS * line_index +: LINE_BITS];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pool_write_valid[b] = (state == WRITE) && (fence == 3'd0) && (event_bank == b[1:0]);
    end
  end

  assign write_taken = pool_write_valid[event_bank] && pool_write_ready[event_bank];

  // write the index entry after its lines, or clear the new CTU's words
  assign place_tile = (state == INDEX);
  assign mark_tile  = (state == MARK);

  always_comb begin
    index_write_valid   = 4'b0000;
    index_write_address = {event_slot, event_tile_y[2:1]};
    index_write_value   = {4'b0000, event_count, ring_head[event_bank]};
    index_write_groups  = 4'b0000;
    index_write_groups[event_tile_x[2:1]] = 1'b1;
    if (state == CLEAR) begin
      index_write_valid   = 4'b1111;
      index_write_address = {event_slot, clear_word};
      index_write_value   = 16'h0000;
      index_write_groups  = 4'b1111;
    end else if (mark_tile) begin
      index_write_valid[event_bank] = 1'b1;
      index_write_value = 16'h1000;
    end else if (place_tile) begin
      index_write_valid[event_bank] = 1'b1;
    end
  end

  assign event_ready = place_tile || mark_tile || (state == TAKE);

  // step through an event
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state      <= IDLE;
      clear_word <= 2'd0;
      line_index <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (event_valid) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          state <= CLASSIFY;
        end
        CLASSIFY: begin
          if (event_kind == EVENT_PICTURE) begin
            state <= TAKE;
          end else if (!picture_open || event_outside || (!event_at_newest && event_before_next)) begin
            state <= TAKE;
          end else if (event_open) begin
            state <= CLEAR;
          end else if (event_kind == EVENT_DROPPED) begin
            state <= MARK;
          end else begin
            state <= ROOM;
          end
          clear_word <= 2'd0;
        end
        CLEAR: begin
          clear_word <= clear_word + 2'd1;
          if (clear_word == 2'd3) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          // The last clear lands at the end of this cycle, and lookups must see it before the open.
          state <= PUBLISH;
        end
        PUBLISH: begin
          state <= (event_kind == EVENT_DROPPED) ? MARK : ROOM;
        end
        ROOM: begin
          // A ring full of the newest CTU's own lines never frees, so the tile is dropped with a mark.
          line_index <= 3'd0;
          if (room_full) begin
            state <= MARK;
          end else if (!room_short) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          if (write_taken) begin
            line_index <= line_index + 3'd1;
            if (last_line) begin
              state <= INDEX;
            end
          end
        end
        INDEX: begin
          state <= IDLE;
        end
        MARK: begin
          state <= IDLE;
        end
        TAKE: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // load the picture at its start
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      slot_base_new[i] = 4'(i * event_width[3:0]);
    end
  end

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (start_picture),
    .test_enable (scan_en),
    .gated_clk   (table_clock)
  );

  always_ff @(posedge table_clock) begin
    slot_base      <= slot_base_new;
    picture_width  <= event_width;
    picture_height <= event_height;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      picture_open <= 1'b0;
      res_picture  <= 2'd0;
    end else if (start_picture) begin
      picture_open <= 1'b1;
      res_picture  <= event_picture;
    end
  end

  // keep the fence after every clear
  always_ff @(posedge clk) begin
    if (core_reset) begin
      fence <= 3'd0;
    end else if (start_picture || evict_all || evict_oldest) begin
      fence <= FENCE_CYCLES;
    end else if (fence != 3'd0) begin
      fence <= fence - 3'd1;
    end
  end

  // move the window
  always_ff @(posedge clk) begin
    if (core_reset) begin
      res_valid    <= 1'b0;
      res_oldest   <= 14'd0;
      res_newest   <= 14'd0;
      resident     <= 5'd0;
      next_ctu_x   <= 7'd0;
      next_ctu_y   <= 8'd0;
      oldest_ctu_x <= 7'd0;
      oldest_ctu_y <= 7'd0;
      newest_ctu_x <= 7'd0;
      newest_ctu_y <= 7'd0;
    end else if (start_picture || evict_all) begin
      res_valid  <= 1'b0;
      res_oldest <= 14'd0;
      res_newest <= 14'd0;
      resident   <= 5'd0;
      if (start_picture) begin
        next_ctu_x <= 7'd0;
        next_ctu_y <= 8'd0;
      end
    end else if (evict_oldest) begin
      res_oldest   <= res_oldest + 14'd1;
      resident     <= resident - 5'd1;
      oldest_ctu_x <= after_oldest_x;
      oldest_ctu_y <= after_oldest_y;
    end else if (open_ctu) begin
      res_valid    <= 1'b1;
      res_newest   <= event_raster;
      resident     <= resident + 5'd1;
      newest_ctu_x <= event_ctu_x;
      newest_ctu_y <= event_ctu_y;
      next_ctu_x   <= after_ctu_x;
      next_ctu_y   <= after_ctu_y;
      if (!res_valid) begin
        res_oldest   <= event_raster;
        oldest_ctu_x <= event_ctu_x;
        oldest_ctu_y <= event_ctu_y;
      end
    end
  end

  // account the lines of each bank ring
  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int b = 0; b < 4; b++) begin
        ring_head[b] <= 9'd0;
        ring_used[b] <= 10'd0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (start_picture || evict_all) begin
          ring_used[b] <= 10'd0;
        end else if (evict_oldest) begin
          ring_used[b] <= ring_used[b] - slot_lines[oldest_slot][b];
        end else if (place_tile && (event_bank == b[1:0])) begin
          ring_used[b] <= room_needed;
        end
        if (place_tile && (event_bank == b[1:0])) begin
          ring_head[b] <= ring_head[b] + {6'b000000, event_count};
        end
      end
    end
  end

  // Count a slot's lines up to a full ring, because tiles sent again at one position add lines too.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      for (int b = 0; b < 4; b++) begin
        if (open_ctu && (event_slot == s[3:0])) begin
          slot_lines[s][b] <= 10'd0;
        end else if (place_tile && (event_slot == s[3:0]) && (event_bank == b[1:0])) begin
          slot_lines[s][b] <= slot_lines[s][b] + {7'b0000000, event_count};
        end
      end
    end
  end

  // show a written tile one edge after its index write lands
  always_ff @(posedge clk) begin
    if (core_reset) begin
      written_valid[0] <= 1'b0;
      written_valid[1] <= 1'b0;
    end else begin
      written_valid[0] <= place_tile || mark_tile;
      written_valid[1] <= written_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    written_set[0]  <= place_tile;
    written_tile[0] <= event_tile;
    written_set[1]  <= written_set[0];
    written_tile[1] <= written_tile[0];
  end

  always_ff @(posedge clk) begin
    if (core_reset || start_picture || evict_all || open_ctu) begin
      res_written <= 64'd0;
    end else if (written_valid[1]) begin
      res_written[written_tile[1]] <= written_set[1];
    end
  end

endmodule
