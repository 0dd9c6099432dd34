// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;
  localparam int MAX_CYCLES = 65536;

  logic        clk_core = 1'b0;
  logic        clk_recon = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  logic [15:0] stimulus [MAX_CYCLES];
  string       stimulus_file;
  string       trace_file;
  int          cycles;
  int          trace;

  // functional inputs idle, resets released, shift mode
  ibcref dut (
    .clk_core    (clk_core),
    .clk_recon   (clk_recon),
    .rst_core_n  (1'b1),
    .rst_recon_n (1'b1),
    .rc_tvalid   (1'b0),
    .rc_tready   (),
    .rc_tdata    (128'd0),
    .rc_tuser    (32'd0),
    .rc_tlast    (1'b0),
    .req_valid   (1'b0),
    .req_ready   (),
    .req_x       (13'd0),
    .req_y       (13'd0),
    .req_picture (2'd0),
    .res_valid   (),
    .res_picture (),
    .res_oldest  (),
    .res_newest  (),
    .res_written (),
    .ref_valid   (),
    .ref_error   (),
    .ref_data    (),
    .pal_valid   (),
    .pal_last    (),
    .pal_index   (),
    .pal_data    (),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run both clock ports at the 100 MHz shift rate
  always #5 clk_core = ~clk_core;
  always #5 clk_recon = ~clk_recon;

  // sample scan_out and drive scan_in at the falling edge, clear of the shift edge
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb: +stimulus, +trace and +cycles are required");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift_tb: %0d cycles is more than %0d", cycles, MAX_CYCLES);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", trace_file);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      $fwrite(trace, "%h\n", scan_out);
      scan_in = stimulus[cycle];
      if (cycle % 1000 == 0) begin
        $display("scan_shift_tb: cycle %0d of %0d", cycle, cycles);
      end
    end
    $fclose(trace);
    $display("scan_shift_tb: done after %0d cycles", cycles);
    $finish;
  end
endmodule
