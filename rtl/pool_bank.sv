// Pool bank
module pool_bank
  import ibcref_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 scan_en,

  input  logic                 read_armed,
  input  logic                 read_start,
  input  logic                 read_cancel,
  input  logic [2:0]           read_count,
  input  logic [8:0]           read_pointer,

  input  logic                 write_valid,
  input  logic [8:0]           write_line,
  input  logic [LINE_BITS-1:0] write_data,
  output logic                 write_ready,

  output logic                 line_valid,
  output logic [LINE_BITS-1:0] line_data
);

  logic [1:0]           schedule_started;
  logic [2:0]           schedule_remaining [2];
  logic [2:0]           schedule_wait [2];
  logic [8:0]           schedule_line [2];
  logic                 schedule_next;
  logic [1:0]           schedule_due;
  logic [1:0]           schedule_issue;

  logic                 start_full;
  logic                 armed_full;
  logic                 read_load;
  logic [8:0]           read_line;
  logic [1:0]           read_on;
  logic [1:0]           read_blocked;
  logic                 write_take;
  logic [1:0]           write_on;

  logic [1:0]           macro_enable;
  logic [1:0]           macro_write;
  logic [7:0]           macro_address [2];
  logic [LINE_BITS-1:0] macro_write_data;
  logic [LINE_BITS-1:0] macro_read_data [2];

  logic                 read_busy;
  logic                 read_macro;
  logic                 read_first;
  logic                 captured;
  logic                 captured_macro;
  logic                 write_clock;
  logic                 line_clock;

  // A seven-line tile reads at A + 1, so its first macro input loads at the accept edge itself.
  assign start_full = read_start && (read_count == 3'd7);
  assign armed_full = read_armed && (read_count == 3'd7);

  // find the reads due at the next edge
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      schedule_due[s]   = (schedule_remaining[s] != 3'd0) && (schedule_wait[s] == 3'd0);
      schedule_issue[s] = schedule_due[s] && !(read_cancel && schedule_started[s]);
    end
  end

  // pick the line to read
  always_comb begin
    read_load = start_full || (schedule_issue != 2'b00);
    if (start_full) begin
      read_line = read_pointer;
    end else if (schedule_issue[0]) begin
      read_line = schedule_line[0];
    end else begin
      read_line = schedule_line[1];
    end
  end

  // Block writes on every read that may load, before the cancel and the request valid are known,
  // so neither late signal reaches the write handshake.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      read_on[m]      = read_load && (read_line[0] == m[0]);
      read_blocked[m] = (armed_full && (read_pointer[0] == m[0]))
                      || (schedule_due[0] && (schedule_line[0][0] == m[0]))
                      || (schedule_due[1] && (schedule_line[1][0] == m[0]));
    end
  end

  // take a write on a free macro cycle
  assign write_ready = !read_blocked[write_line[0]];
  assign write_take  = write_valid && write_ready;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      write_on[m] = write_take && (write_line[0] == m[0]);
    end
  end

  // run the two read schedules
  always_ff @(posedge clk) begin
    if (core_reset) begin
      schedule_next    <= 1'b0;
      schedule_started <= 2'b00;
      for (int s = 0; s < 2; s++) begin
        schedule_remaining[s] <= 3'd0;
      end
    end else begin
      if (read_start) begin
        schedule_next <= !schedule_next;
      end
      for (int s = 0; s < 2; s++) begin
        schedule_started[s] <= read_start && (schedule_next == s[0]);
        if (read_start && (schedule_next == s[0])) begin
          schedule_remaining[s] <= start_full ? 3'd6 : read_count;
        end else if (read_cancel && schedule_started[s]) begin
          schedule_remaining[s] <= 3'd0;
        end else if (schedule_due[s]) begin
          schedule_remaining[s] <= schedule_remaining[s] - 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (read_start && (schedule_next == s[0])) begin
        schedule_wait[s] <= start_full ? 3'd0 : 3'd6 - read_count;
        schedule_line[s] <= start_full ? read_pointer + 9'd1 : read_pointer;
      end else if (schedule_wait[s] != 3'd0) begin
        schedule_wait[s] <= schedule_wait[s] - 3'd1;
      end else if (schedule_due[s]) begin
        schedule_line[s] <= schedule_line[s] + 9'd1;
      end
    end
  end

  // load the macro inputs
  always_ff @(posedge clk) begin
    if (core_reset) begin
      macro_enable <= 2'b00;
    end else begin
      macro_enable <= read_on | write_on;
    end
  end

  always_ff @(posedge clk) begin
    macro_write <= write_on;
    for (int m = 0; m < 2; m++) begin
      macro_address[m] <= read_on[m] ? read_line[8:1] : write_line[8:1];
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_take),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    macro_write_data <= write_data;
  end

  // macros, line l in macro l[0]
  for (genvar m = 0; m < 2; m++) begin : g_macro
    sram_pool u_sram (
      .clk        (clk),
      .enable     (macro_enable[m]),
      .write      (macro_write[m]),
      .address    (macro_address[m]),
      .write_data (macro_write_data),
      .read_data  (macro_read_data[m])
    );
  end

  // follow each read to its output register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_busy  <= 1'b0;
      captured   <= 1'b0;
      line_valid <= 1'b0;
    end else begin
      read_busy  <= read_load;
      captured   <= read_busy && !(read_cancel && read_first);
      line_valid <= captured;
    end
  end

  always_ff @(posedge clk) begin
    read_macro     <= read_line[0];
    read_first     <= start_full;
    captured_macro <= read_macro;
  end

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (captured),
    .test_enable (scan_en),
    .gated_clk   (line_clock)
  );

  always_ff @(posedge line_clock) begin
    line_data <= captured_macro ? macro_read_data[1] : macro_read_data[0];
  end

endmodule
