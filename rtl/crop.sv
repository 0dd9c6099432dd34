// Reference block crop
module crop
  import ibcref_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      core_reset,
  input  logic                                      scan_en,

  input  logic                                      fetch_valid,
  input  logic                                      fetch_error,
  input  logic [2:0]                                fetch_offset_x,
  input  logic [2:0]                                fetch_offset_y,
  input  logic [1:0]                                fetch_corner_bank,

  input  logic [BANKS*DECODERS_PER_LANE*128-1:0]    lane_samples,

  output logic                                      ref_valid,
  output logic                                      ref_error,
  output logic [REF_BITS-1:0]                       ref_data
);

  // phase[k] is high in cycle A + 8 + k
  localparam int LAST_PHASE = 3 + DECODE_INTERVAL;

  // Fetches on other banks can follow every 3 cycles while one fetch writes for
  // DECODE_INTERVAL cycles, so at one decoder two fetches are in the crop and each has a store.
  localparam int STORES = (DECODE_INTERVAL + 2) / 3;

  logic [LAST_PHASE:1] phase;
  logic [LAST_PHASE:1] phase_store;

  logic                pending_error;
  logic [2:0]          pending_offset_x;
  logic [2:0]          pending_offset_y;
  logic [1:0]          pending_corner;

  logic [7:0]          luma_column_bank_next;
  logic [7:0]          luma_row_bank_next;
  logic [4:0]          chroma_column_bank_next;
  logic [4:0]          chroma_row_bank_next;
  logic [3:0]          fifth_column_next;
  logic [3:0]          fifth_row_next;

  logic                write_error [STORES];
  logic [2:0]          write_offset_x [STORES];
  logic [2:0]          write_offset_y [STORES];
  logic [7:0]          write_luma_column_bank [STORES];
  logic [7:0]          write_luma_row_bank [STORES];
  logic [4:0]          write_chroma_column_bank [STORES];
  logic [4:0]          write_chroma_row_bank [STORES];
  logic [3:0]          write_fifth_column [STORES];
  logic [3:0]          write_fifth_row [STORES];
  logic [STORES-1:0]   write_load;
  logic [STORES-1:0]   write_clock;

  logic [7:0]          group_luma_column_bank [4];
  logic [7:0]          group_luma_row_bank [4];
  logic [4:0]          group_chroma_column_bank [2];
  logic [4:0]          group_chroma_row_bank [2];
  logic [3:0]          group_fifth_column [2];
  logic [3:0]          group_fifth_row [2];

  // luma is kept by quadrant, chroma in raster order
  logic [511:0]        luma_next;
  logic [399:0]        chroma_next;
  logic [511:0]        luma_store [STORES];
  logic [399:0]        chroma_store [STORES];

  logic                out_source;
  logic                out_store;
  logic                out_error;
  logic [2:0]          out_turn_x;
  logic [2:0]          out_straight_x;
  logic [2:0]          out_turn_y;
  logic [2:0]          out_straight_y;
  logic                data_keep;
  logic                final_turn;
  logic                final_straight;
  logic [511:0]        luma_window;
  logic [399:0]        chroma_window;
  logic                out_load;
  logic                out_clock;

  // sample i of decoder d in lane b
  function automatic logic [7:0] lane_sample(input int b, input int d, input int i);
    return lane_samples[128 * (DECODERS_PER_LANE * b + d) + 8 * i +: 8];
  endfunction

  // first bit of stored luma row r, column c
  function automatic int luma_bit(input int r, input int c);
    return 128 * (2 * (r / 4) + c / 4) + 8 * (4 * (r % 4) + c % 4);
  endfunction

  // first bit of chroma m, row g, column e
  function automatic int chroma_bit(input int m, input int g, input int e);
    return 200 * m + 8 * (5 * g + e);
  endfunction

  // track each fetch to its output edge
  always_ff @(posedge clk) begin
    if (core_reset) begin
      phase <= '0;
    end else begin
      phase <= {phase[LAST_PHASE-1:1], fetch_valid};
    end
  end

  // give each fetch a store in turn
  if (STORES > 1) begin : g_turns
    logic next_store;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        next_store <= 1'b0;
      end else if (fetch_valid) begin
        next_store <= !next_store;
      end
    end

    always_ff @(posedge clk) begin
      phase_store <= {phase_store[LAST_PHASE-1:1], next_store};
    end
  end else begin : g_single
    assign phase_store = '0;
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      pending_error    <= fetch_error;
      pending_offset_x <= fetch_offset_x;
      pending_offset_y <= fetch_offset_y;
      pending_corner   <= fetch_corner_bank;
    end
  end

  // find the bank of every stored column and row
  always_comb begin
    logic [2:0] chroma_x;
    logic [2:0] chroma_y;
    for (int c = 0; c < 8; c++) begin
      luma_column_bank_next[c] = pending_corner[0] ^ (3'(c) < pending_offset_x);
      luma_row_bank_next[c]    = pending_corner[1] ^ (3'(c) < pending_offset_y);
    end
    for (int e = 0; e < 4; e++) begin
      chroma_column_bank_next[e] = pending_corner[0] ^ (2'(e) < pending_offset_x[2:1]);
      chroma_row_bank_next[e]    = pending_corner[1] ^ (2'(e) < pending_offset_y[2:1]);
    end
    chroma_x = {1'b0, pending_offset_x[2:1]} + 3'd3 + {2'b00, pending_offset_x[0]};
    chroma_y = {1'b0, pending_offset_y[2:1]} + 3'd3 + {2'b00, pending_offset_y[0]};
    chroma_column_bank_next[4] = pending_corner[0] ^ chroma_x[2];
    chroma_row_bank_next[4]    = pending_corner[1] ^ chroma_y[2];
    fifth_column_next          = 4'b0001 << chroma_x[1:0];
    fifth_row_next             = 4'b0001 << chroma_y[1:0];
  end

  // hold the write selects of each store through its write cycles
  for (genvar x = 0; x < STORES; x++) begin : g_selects
    assign write_load[x] = phase[2] && (phase_store[2] == 1'(x));

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_load[x]),
      .test_enable (scan_en),
      .gated_clk   (write_clock[x])
    );

    logic [40:0] selects;

    always_ff @(posedge write_clock[x]) begin
      selects <= {pending_error, pending_offset_x, pending_offset_y, luma_column_bank_next,
                  luma_row_bank_next, chroma_column_bank_next, chroma_row_bank_next,
                  fifth_column_next, fifth_row_next};
    end

    assign {write_error[x], write_offset_x[x], write_offset_y[x], write_luma_column_bank[x],
            write_luma_row_bank[x], write_chroma_column_bank[x], write_chroma_row_bank[x],
            write_fifth_column[x], write_fifth_row[x]} = selects;
  end

  // use the selects of the fetch that writes each group now
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (STORES > 1 && phase_store[3 + q / DECODERS_PER_LANE]) begin
        group_luma_column_bank[q] = write_luma_column_bank[STORES-1];
        group_luma_row_bank[q]    = write_luma_row_bank[STORES-1];
      end else begin
        group_luma_column_bank[q] = write_luma_column_bank[0];
        group_luma_row_bank[q]    = write_luma_row_bank[0];
      end
    end
    for (int m = 0; m < 2; m++) begin
      if (STORES > 1 && phase_store[3 + (4 + m) / DECODERS_PER_LANE]) begin
        group_chroma_column_bank[m] = write_chroma_column_bank[STORES-1];
        group_chroma_row_bank[m]    = write_chroma_row_bank[STORES-1];
        group_fifth_column[m]       = write_fifth_column[STORES-1];
        group_fifth_row[m]          = write_fifth_row[STORES-1];
      end else begin
        group_chroma_column_bank[m] = write_chroma_column_bank[0];
        group_chroma_row_bank[m]    = write_chroma_row_bank[0];
        group_fifth_column[m]       = write_fifth_column[0];
        group_fifth_row[m]          = write_fifth_row[0];
      end
    end
  end

  // pick each luma sample from its bank
  for (genvar r = 0; r < 8; r++) begin : g_luma_row
    for (genvar c = 0; c < 8; c++) begin : g_luma_column
      localparam int QUADRANT = 2 * (r / 4) + c / 4;

      always_comb begin
        luma_next[luma_bit(r, c) +: 8] = '0;
        for (int b = 0; b < BANKS; b++) begin
          if (b[0] == group_luma_column_bank[QUADRANT][c]
              && b[1] == group_luma_row_bank[QUADRANT][r]) begin
            luma_next[luma_bit(r, c) +: 8] = luma_next[luma_bit(r, c) +: 8]
                                           | lane_sample(b, QUADRANT % DECODERS_PER_LANE,
                                                         4 * (r % 4) + c % 4);
          end
        end
      end
    end
  end

  // pick each chroma sample, the fifth column and row from any sub-block position
  for (genvar m = 0; m < 2; m++) begin : g_chroma
    for (genvar g = 0; g < 5; g++) begin : g_row
      for (genvar e = 0; e < 5; e++) begin : g_column
        always_comb begin
          chroma_next[chroma_bit(m, g, e) +: 8] = '0;
          for (int b = 0; b < BANKS; b++) begin
            for (int h = 0; h < 4; h++) begin
              for (int f = 0; f < 4; f++) begin
                if (b[0] == group_chroma_column_bank[m][e]
                    && b[1] == group_chroma_row_bank[m][g]
                    && (e == 4 ? group_fifth_column[m][f] : e == f)
                    && (g == 4 ? group_fifth_row[m][h] : g == h)) begin
                  chroma_next[chroma_bit(m, g, e) +: 8] = chroma_next[chroma_bit(m, g, e) +: 8]
                    | lane_sample(b, (4 + m) % DECODERS_PER_LANE, 4 * h + f);
                end
              end
            end
          end
        end
      end
    end
  end

  // load each sub-block group of a store in its write cycle
  for (genvar x = 0; x < STORES; x++) begin : g_store
    for (genvar s = 0; s < 6; s++) begin : g_group
      logic load;
      logic group_clock;

      assign load = phase[3 + s / DECODERS_PER_LANE]
                 && (phase_store[3 + s / DECODERS_PER_LANE] == 1'(x))
                 && !write_error[x];

      clock_gate u_group_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (group_clock)
      );
    end

    for (genvar q = 0; q < 4; q++) begin : g_quadrant
      logic [127:0] store;

      always_ff @(posedge g_group[q].group_clock) begin
        store <= luma_next[128*q +: 128];
      end
    end

    for (genvar m = 0; m < 2; m++) begin : g_chroma
      logic [199:0] store;

      always_ff @(posedge g_group[4 + m].group_clock) begin
        store <= chroma_next[200*m +: 200];
      end
    end

    assign luma_store[x]   = {g_quadrant[3].store, g_quadrant[2].store, g_quadrant[1].store,
                              g_quadrant[0].store};
    assign chroma_store[x] = {g_chroma[1].store, g_chroma[0].store};
  end

  // hold the window position for the output cycle
  assign out_source = phase_store[LAST_PHASE-1];

  always_ff @(posedge clk) begin
    if (phase[LAST_PHASE-1]) begin
      out_store      <= out_source;
      out_error      <= write_error[out_source];
      out_turn_x     <= write_offset_x[out_source];
      out_straight_x <= ~write_offset_x[out_source];
      out_turn_y     <= write_offset_y[out_source];
      out_straight_y <= ~write_offset_y[out_source];
    end
  end

  // Both polarities of each offset bit come from flops, so every rotation step maps to one AND-OR
  // cell a bit, and the last step's selects also zero the result.
  assign data_keep      = phase[LAST_PHASE] && !out_error && !core_reset;
  assign final_turn     = out_turn_y[2] && data_keep;
  assign final_straight = out_straight_y[2] && data_keep;

  // rotate the luma columns, then the rows, one offset bit a step
  always_comb begin
    logic [511:0] turned;
    logic [511:0] step;
    turned = luma_store[out_store];
    for (int k = 0; k < 3; k++) begin
      for (int r = 0; r < 8; r++) begin
        for (int i = 0; i < 8; i++) begin
          step[luma_bit(r, i) +: 8] = (turned[luma_bit(r, (i + (1 << k)) % 8) +: 8] & {8{out_turn_x[k]}})
                                    | (turned[luma_bit(r, i) +: 8] & {8{out_straight_x[k]}});
        end
      end
      turned = step;
    end
    for (int k = 0; k < 3; k++) begin
      for (int j = 0; j < 8; j++) begin
        for (int i = 0; i < 8; i++) begin
          if (k == 2) begin
            step[luma_bit(j, i) +: 8] = (turned[luma_bit((j + 4) % 8, i) +: 8] & {8{final_turn}})
                                      | (turned[luma_bit(j, i) +: 8] & {8{final_straight}});
          end else begin
            step[luma_bit(j, i) +: 8] = (turned[luma_bit((j + (1 << k)) % 8, i) +: 8] & {8{out_turn_y[k]}})
                                      | (turned[luma_bit(j, i) +: 8] & {8{out_straight_y[k]}});
          end
        end
      end
      turned = step;
    end
    luma_window = turned;
  end

  // rotate the first four chroma columns and rows, the fifth ones stay
  always_comb begin
    logic [399:0] turned;
    logic [399:0] step;
    turned = chroma_store[out_store];
    for (int k = 0; k < 2; k++) begin
      step = turned;
      for (int m = 0; m < 2; m++) begin
        for (int g = 0; g < 5; g++) begin
          for (int e = 0; e < 4; e++) begin
            step[chroma_bit(m, g, e) +: 8] = (turned[chroma_bit(m, g, (e + (1 << k)) % 4) +: 8]
                                              & {8{out_turn_x[k + 1]}})
                                           | (turned[chroma_bit(m, g, e) +: 8] & {8{out_straight_x[k + 1]}});
          end
        end
      end
      turned = step;
    end
    for (int k = 0; k < 2; k++) begin
      step = turned;
      for (int m = 0; m < 2; m++) begin
        for (int e = 0; e < 5; e++) begin
          for (int g = 0; g < 4; g++) begin
            if (k == 1) begin
              step[chroma_bit(m, g, e) +: 8] = (turned[chroma_bit(m, (g + 2) % 4, e) +: 8] & {8{final_turn}})
                                             | (turned[chroma_bit(m, g, e) +: 8] & {8{final_straight}});
            end else begin
              step[chroma_bit(m, g, e) +: 8] = (turned[chroma_bit(m, (g + 1) % 4, e) +: 8]
                                                & {8{out_turn_y[1]}})
                                             | (turned[chroma_bit(m, g, e) +: 8] & {8{out_straight_y[1]}});
            end
          end
          if (k == 1) begin
            step[chroma_bit(m, 4, e) +: 8] = turned[chroma_bit(m, 4, e) +: 8] & {8{data_keep}};
          end
        end
      end
      turned = step;
    end
    chroma_window = turned;
  end

  // load the result, luma rows then Cb and Cr
  assign out_load = phase[LAST_PHASE] || ref_valid || core_reset;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < 8; i++) begin
        ref_data[8 * (8 * j + i) +: 8] <= luma_window[luma_bit(j, i) +: 8];
      end
    end
    ref_data[REF_BITS-1:512] <= chroma_window;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ref_valid <= 1'b0;
      ref_error <= 1'b0;
    end else begin
      ref_valid <= phase[LAST_PHASE];
      ref_error <= phase[LAST_PHASE] && out_error;
    end
  end

endmodule
