// Fetch accept
module fetch_accept
  import ibcref_pkg::*;
(
  input  logic             clk,
  input  logic             core_reset,
  input  logic             scan_en,

  input  logic             req_valid,
  output logic             req_ready,
  input  logic [12:0]      req_x,
  input  logic [12:0]      req_y,
  input  logic [1:0]       req_picture,

  input  logic             picture_open,
  input  logic [1:0]       picture_number,
  input  logic [7:0]       picture_width,
  input  logic [7:0]       picture_height,
  input  logic [15:0][3:0] slot_base,
  input  logic             window_valid,
  input  logic [6:0]       oldest_ctu_x,
  input  logic [6:0]       oldest_ctu_y,
  input  logic [6:0]       newest_ctu_x,
  input  logic [6:0]       newest_ctu_y,
  input  logic [6:0]       next_ctu_x,
  input  logic [7:0]       next_ctu_y,

  output logic             index_read_enable,
  output logic [3:0][5:0]  index_read_address,
  input  logic [3:0][63:0] index_read_data,

  output logic [3:0]       pool_read_armed,
  output logic [3:0]       pool_read_start,
  output logic             pool_read_cancel,
  output logic [3:0][2:0]  pool_read_count,
  output logic [3:0][8:0]  pool_read_pointer,

  output logic             fetch_valid,
  output logic             fetch_error,
  output logic [3:0]       fetch_read,
  output logic [2:0]       fetch_offset_x,
  output logic [2:0]       fetch_offset_y,
  output logic [1:0]       fetch_corner_bank
);

  logic             accept_now;
  logic             lookup_valid;
  logic [12:0]      lookup_x;
  logic [12:0]      lookup_y;
  logic [1:0]       lookup_picture;

  logic [10:0]      column_tile [2];
  logic [10:0]      row_tile [2];
  logic [1:0]       column_read;
  logic [1:0]       row_read;
  logic [7:0]       column_ctu [2];
  logic [7:0]       row_ctu [2];
  logic [1:0]       column_outside;
  logic [1:0]       row_outside;
  logic [1:0]       column_before_oldest;
  logic [1:0]       column_at_newest;
  logic [1:0]       column_before_next;
  logic [1:0]       column_at_next;
  logic [1:0]       row_before_oldest;
  logic [1:0]       row_at_oldest;
  logic [1:0]       row_at_newest;
  logic [1:0]       row_before_next;
  logic [1:0]       row_at_next;

  logic [3:0]       bank_read;
  logic [15:0]      bank_entry [4];
  logic [2:0]       bank_count [4];
  logic [3:0]       bank_outside;
  logic [3:0]       bank_resident;
  logic [3:0]       bank_at_newest;
  logic [3:0]       bank_at_next;
  logic [3:0]       bank_beyond;
  logic [3:0]       bank_dropped;
  logic [3:0]       bank_unwritten;
  logic [3:0]       bank_room;

  logic             rule_closed;
  logic             rule_ahead;
  logic             rule_other_picture;
  logic             rule_outside;
  logic             rule_not_resident;
  logic             rule_dropped;
  logic             rule_coding;
  logic             rule_newest_unwritten;
  logic             rule_older_unwritten;
  logic             rule_reserved;
  logic             decide_error;
  logic             decide_data;
  logic             ready_next;

  logic [2:0]       bank_age [4];

  logic             info_clock;
  logic             info_error;
  logic [3:0]       info_read;
  logic [3:0][2:0]  info_count;
  logic [3:0][8:0]  info_pointer;
  logic [2:0]       info_offset_x;
  logic [2:0]       info_offset_y;
  logic [1:0]       info_corner;
  logic [6:0]       info_ctu_x;
  logic [6:0]       info_ctu_y;

  logic             accepted;
  logic             accepted_error;
  logic             cancel;
  logic [6:0]       fetch_stage;
  logic [12:0]      queue [3];
  logic [1:0]       queue_write;
  logic [1:0]       queue_read;
  logic [12:0]      queue_head;

  // address the index from the port
  assign index_read_enable = req_valid;

  fetch_accept_lookup u_lookup (
    .request_x     (req_x[9:3]),
    .request_y     (req_y[9:3]),
    .slot_base     (slot_base),
    .index_address (index_read_address)
  );

  // The lookup captured at an accept edge belongs to the accepted request, so it is dropped.
  assign accept_now = req_valid && req_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= req_valid && !accept_now;
    end
  end

  always_ff @(posedge clk) begin
    lookup_x       <= req_x;
    lookup_y       <= req_y;
    lookup_picture <= req_picture;
  end

  // find the tile column and row of each bank parity
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      column_tile[p] = (lookup_x[3] == p[0]) ? {1'b0, lookup_x[12:3]} : {1'b0, lookup_x[12:3]} + 11'd1;
      row_tile[p]    = (lookup_y[3] == p[0]) ? {1'b0, lookup_y[12:3]} : {1'b0, lookup_y[12:3]} + 11'd1;
      column_read[p] = (lookup_x[3] == p[0]) || (lookup_x[2:0] != 3'd0);
      row_read[p]    = (lookup_y[3] == p[0]) || (lookup_y[2:0] != 3'd0);
      column_ctu[p]  = column_tile[p][10:3];
      row_ctu[p]     = row_tile[p][10:3];
    end
  end

  // compare CTU columns and rows with the window, in raster order as pairs
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      column_outside[p]       = (column_ctu[p] >= picture_width);
      row_outside[p]          = (row_ctu[p] >= picture_height);
      column_before_oldest[p] = (column_ctu[p] < {1'b0, oldest_ctu_x});
      column_at_newest[p]     = (column_ctu[p] == {1'b0, newest_ctu_x});
      column_before_next[p]   = (column_ctu[p] < {1'b0, next_ctu_x});
      column_at_next[p]       = (column_ctu[p] == {1'b0, next_ctu_x});
      row_before_oldest[p]    = (row_ctu[p] < {1'b0, oldest_ctu_y});
      row_at_oldest[p]        = (row_ctu[p] == {1'b0, oldest_ctu_y});
      row_at_newest[p]        = (row_ctu[p] == {1'b0, newest_ctu_y});
      row_before_next[p]      = (row_ctu[p] < next_ctu_y);
      row_at_next[p]          = (row_ctu[p] == next_ctu_y);
    end
  end

  // judge each bank's tile
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      automatic logic column = b[0];
      automatic logic row    = b[1];
      automatic logic before_oldest;
      automatic logic before_next;
      bank_read[b]      = column_read[column] && row_read[row];
      bank_entry[b]     = index_read_data[b][16 * column_tile[column][2:1] +: 16];
      bank_count[b]     = bank_entry[b][11:9];
      bank_dropped[b]   = bank_entry[b][12];
      bank_unwritten[b] = (bank_count[b] == 3'd0);
      before_oldest     = row_before_oldest[row] || (row_at_oldest[row] && column_before_oldest[column]);
      before_next       = row_before_next[row] || (row_at_next[row] && column_before_next[column]);
      bank_outside[b]   = column_outside[column] || row_outside[row];
      bank_at_next[b]   = row_at_next[row] && column_at_next[column];
      bank_beyond[b]    = !before_next && !bank_at_next[b];
      bank_resident[b]  = window_valid && !before_oldest && before_next;
      bank_at_newest[b] = row_at_newest[row] && column_at_newest[column];
      // The accept comes two edges after this cycle, so the age plus 2 is A' - A_b.
      bank_room[b]      = ({2'b00, bank_age[b]} + 5'd2 >= {2'b00, bank_count[b]})
                       && ({2'b00, bank_age[b]} + 5'd2 >= 5'(DECODE_INTERVAL));
    end
  end

  // The dropped mark counts only in resident CTUs, because the entry of the CTU being coded is
  // still its slot's previous content.
  always_comb begin
    rule_closed           = !picture_open;
    rule_ahead            = (lookup_picture == picture_number + 2'd1);
    rule_other_picture    = (lookup_picture != picture_number);
    rule_outside          = |(bank_read & bank_outside);
    rule_not_resident     = |(bank_read & (bank_beyond | (~bank_at_next & ~bank_resident)));
    rule_dropped          = |(bank_read & bank_resident & bank_dropped);
    rule_coding           = |(bank_read & bank_at_next);
    rule_newest_unwritten = |(bank_read & bank_resident & bank_at_newest & bank_unwritten);
    rule_older_unwritten  = |(bank_read & bank_resident & ~bank_at_newest & bank_unwritten);
    rule_reserved         = |(bank_read & ~bank_room);
  end

  // take the first rule that holds
  always_comb begin
    decide_error = rule_closed
                || (!rule_ahead && (rule_other_picture || rule_outside || rule_not_resident || rule_dropped
                                    || (!rule_coding && !rule_newest_unwritten && rule_older_unwritten)));
    decide_data  = !rule_closed && !rule_ahead && !rule_other_picture && !rule_outside && !rule_not_resident
                && !rule_dropped && !rule_coding && !rule_newest_unwritten && !rule_older_unwritten
                && !rule_reserved;
    ready_next   = lookup_valid && !req_ready && (decide_error || decide_data);
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= ready_next;
    end
  end

  // Hold the decision while req_ready is high, so the accept uses the lookup that raised it.
  clock_gate u_info_gate (
    .clk         (clk),
    .enable      (!req_ready),
    .test_enable (scan_en),
    .gated_clk   (info_clock)
  );

  always_ff @(posedge info_clock) begin
    info_error    <= decide_error;
    info_read     <= bank_read;
    info_offset_x <= lookup_x[2:0];
    info_offset_y <= lookup_y[2:0];
    info_corner   <= {lookup_y[3], lookup_x[3]};
    info_ctu_x    <= lookup_x[12:6];
    info_ctu_y    <= lookup_y[12:6];
    for (int b = 0; b < 4; b++) begin
      info_count[b]   <= bank_count[b];
      info_pointer[b] <= bank_entry[b][8:0];
    end
  end

  // start the reads at the accept edge
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pool_read_armed[b] = req_ready && info_read[b] && !info_error;
      pool_read_start[b] = pool_read_armed[b] && req_valid;
    end
  end

  assign pool_read_count   = info_count;
  assign pool_read_pointer = info_pointer;

  // count the cycles since each bank's last accepted reads
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (core_reset) begin
        bank_age[b] <= 3'd7;
      end else if (pool_read_start[b]) begin
        bank_age[b] <= 3'd0;
      end else if (bank_age[b] != 3'd7) begin
        bank_age[b] <= bank_age[b] + 3'd1;
      end
    end
  end

  // A clear at or before the accept edge shows in this cycle and turns the fetch into an error.
  // Its top-left tile is its oldest CTU, and a picture start empties the window.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      accepted <= 1'b0;
    end else begin
      accepted <= accept_now;
    end
  end

  assign cancel = accepted && !info_error
               && (!window_valid
                   || (info_ctu_y < oldest_ctu_y)
                   || ((info_ctu_y == oldest_ctu_y) && (info_ctu_x < oldest_ctu_x)));
  assign pool_read_cancel = cancel;
  assign accepted_error   = info_error || cancel;

  // hand the fetch to the lanes at A + 8
  always_ff @(posedge clk) begin
    if (core_reset) begin
      fetch_stage <= 7'd0;
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
      fetch_valid <= 1'b0;
    end else begin
      fetch_stage <= {fetch_stage[5:0], accepted};
      fetch_valid <= fetch_stage[6];
      if (accepted) begin
        queue_write <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
      end
      if (fetch_stage[6]) begin
        queue_read <= (queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      queue[queue_write] <= {accepted_error,
                             accepted_error ? 4'b0000 : info_read,
                             info_offset_x,
                             info_offset_y,
                             info_corner};
    end
  end

  assign queue_head = queue[queue_read];

  always_ff @(posedge clk) begin
    if (fetch_stage[6]) begin
      fetch_error       <= queue_head[12];
      fetch_read        <= queue_head[11:8];
      fetch_offset_x    <= queue_head[7:5];
      fetch_offset_y    <= queue_head[4:2];
      fetch_corner_bank <= queue_head[1:0];
    end else begin
      fetch_error <= 1'b0;
    end
  end

endmodule
