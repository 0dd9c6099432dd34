// Four-state reset testbench
`timescale 1ns/1ps

module four_state_tb;
  localparam real CORE_NS  = 1.0;
  localparam real RECON_NS = 1.333;
  localparam real RESET_NS = 32.0;
  localparam int  WIDTH_CTUS  = 4;
  localparam int  HEIGHT_CTUS = 2;
  localparam int  PICTURE     = 1;
  localparam int  REPORTED    = 5;

  logic         clk_core = 1'b0;
  logic         clk_recon = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_recon_n = 1'b0;
  logic         rc_tvalid = 1'b0;
  logic [127:0] rc_tdata = '0;
  logic [31:0]  rc_tuser = '0;
  logic         rc_tlast = 1'b0;
  logic         req_valid = 1'b0;
  logic [12:0]  req_x = '0;
  logic [12:0]  req_y = '0;
  logic [1:0]   req_picture = '0;
  wire          rc_tready;
  wire          req_ready;
  wire          res_valid;
  wire  [1:0]   res_picture;
  wire  [13:0]  res_oldest;
  wire  [13:0]  res_newest;
  wire  [63:0]  res_written;
  wire          ref_valid;
  wire          ref_error;
  wire  [911:0] ref_data;
  wire          pal_valid;
  wire          pal_last;
  wire  [5:0]   pal_index;
  wire  [27:0]  pal_data;
  wire  [15:0]  scan_out;

  ibcref dut (
    .clk_core    (clk_core),
    .clk_recon   (clk_recon),
    .rst_core_n  (rst_core_n),
    .rst_recon_n (rst_recon_n),
    .rc_tvalid   (rc_tvalid),
    .rc_tready   (rc_tready),
    .rc_tdata    (rc_tdata),
    .rc_tuser    (rc_tuser),
    .rc_tlast    (rc_tlast),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_x       (req_x),
    .req_y       (req_y),
    .req_picture (req_picture),
    .res_valid   (res_valid),
    .res_picture (res_picture),
    .res_oldest  (res_oldest),
    .res_newest  (res_newest),
    .res_written (res_written),
    .ref_valid   (ref_valid),
    .ref_error   (ref_error),
    .ref_data    (ref_data),
    .pal_valid   (pal_valid),
    .pal_last    (pal_last),
    .pal_index   (pal_index),
    .pal_data    (pal_data),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  always #(CORE_NS / 2) clk_core = ~clk_core;
  always #(RECON_NS / 2) clk_recon = ~clk_recon;

  // check state
  bit checking = 1'b0;
  bit in_reset_core = 1'b0;
  bit in_reset_recon = 1'b0;
  int core_cycles = 0;
  int recon_cycles = 0;
  int control_unknown = 0;
  int reset_faults = 0;
  int ref_idle_unknown = 0;
  int ref_idle_nonzero = 0;
  int ref_result_unknown = 0;
  int results = 0;
  int error_results = 0;
  int pal_idle_unknown = 0;
  int pal_entries = 0;
  int pal_unwritten_unknown = 0;
  int pal_written_unknown = 0;
  int accepted = 0;
  int stalls = 0;

  function automatic void control_fault(string name, logic [63:0] value, int width);
    control_unknown++;
    if (control_unknown <= REPORTED) begin
      $display("four_state_tb: FAIL %s is unknown (%0d bits, %b) at %0t", name, width, value, $time);
    end
  endfunction

  // check the clk_core control outputs in every cycle after reset
  always @(negedge clk_core) begin
    if (checking) begin
      core_cycles++;
      if ($isunknown(req_ready))   control_fault("req_ready", 64'(req_ready), 1);
      if ($isunknown(ref_valid))   control_fault("ref_valid", 64'(ref_valid), 1);
      if ($isunknown(ref_error))   control_fault("ref_error", 64'(ref_error), 1);
      if ($isunknown(pal_valid))   control_fault("pal_valid", 64'(pal_valid), 1);
      if ($isunknown(pal_last))    control_fault("pal_last", 64'(pal_last), 1);
      if ($isunknown(res_valid))   control_fault("res_valid", 64'(res_valid), 1);
      if ($isunknown(res_picture)) control_fault("res_picture", 64'(res_picture), 2);
      if ($isunknown(res_oldest))  control_fault("res_oldest", 64'(res_oldest), 14);
      if ($isunknown(res_newest))  control_fault("res_newest", 64'(res_newest), 14);
      if ($isunknown(res_written)) control_fault("res_written", res_written, 64);

      // record the data outputs against what the specification allows
      if (ref_valid === 1'b1) begin
        results++;
        if (ref_error === 1'b1) error_results++;
        if ($isunknown(ref_data)) ref_result_unknown++;
      end else begin
        if ($isunknown(ref_data)) ref_idle_unknown++;
        else if (ref_data != '0) ref_idle_nonzero++;
      end
      if (pal_valid === 1'b1) begin
        // the first readout is of a snapshot that was never written
        if ($isunknown(pal_data) || $isunknown(pal_index)) begin
          if (pal_entries < 64) pal_unwritten_unknown++;
          else pal_written_unknown++;
        end
        pal_entries++;
      end else if ($isunknown(pal_data) || $isunknown(pal_index)) begin
        pal_idle_unknown++;
      end
    end
  end

  always @(negedge clk_recon) begin
    if (checking) begin
      recon_cycles++;
      if ($isunknown(rc_tready)) control_fault("rc_tready", 64'(rc_tready), 1);
    end
  end

  // check the outputs that must be low while each domain is in reset
  always @(negedge clk_core) begin
    if (in_reset_core && (req_ready !== 1'b0 || ref_valid !== 1'b0 || pal_valid !== 1'b0 || res_valid !== 1'b0)) begin
      reset_faults++;
      if (reset_faults <= REPORTED) begin
        $display("four_state_tb: FAIL in core reset req_ready %b ref_valid %b pal_valid %b res_valid %b at %0t",
                 req_ready, ref_valid, pal_valid, res_valid, $time);
      end
    end
  end

  always @(negedge clk_recon) begin
    if (in_reset_recon && rc_tready !== 1'b0) begin
      reset_faults++;
      if (reset_faults <= REPORTED) begin
        $display("four_state_tb: FAIL in reset rc_tready %b at %0t", rc_tready, $time);
      end
    end
  end

  // send one beat, called at a falling clk_recon edge
  task automatic send_beat(input logic [127:0] data, input logic [31:0] user, input logic last);
    int waited = 0;
    rc_tvalid = 1'b1;
    rc_tdata  = data;
    rc_tuser  = user;
    rc_tlast  = last;
    while (rc_tready !== 1'b1) begin
      @(negedge clk_recon);
      waited++;
      if (waited > 200) begin
        $display("four_state_tb: FAIL stream beat %h not taken in 200 cycles", user);
        stalls++;
        break;
      end
    end
    @(negedge clk_recon);
    rc_tvalid = 1'b0;
  endtask

  function automatic logic [31:0] tuser(int kind, int beat, int tx, int ty);
    return {6'd0, 10'(ty), 10'(tx), 2'(kind), 4'(beat)};
  endfunction

  task automatic send_picture_start(int width, int height, int picture);
    send_beat({110'd0, 2'(picture), 8'(height), 8'(width)}, tuser(1, 0, 0, 0), 1'b1);
  endtask

  // send a tile whose samples span a chosen range, so the widths differ
  task automatic send_tile(int tx, int ty, int spread);
    logic [127:0] data;
    for (int beat = 0; beat < 6; beat++) begin
      for (int i = 0; i < 16; i++) begin
        data[8 * i +: 8] = 8'(40 + 10 * beat + ($urandom % (spread + 1)));
      end
      send_beat(data, tuser(0, beat, tx, ty), beat == 5);
    end
  endtask

  task automatic send_snapshot(int row_tag);
    logic [127:0] data;
    for (int beat = 0; beat < 16; beat++) begin
      data = '0;
      for (int e = 0; e < 4; e++) begin
        data[32 * e +: 25] = {1'b1, 8'(3 * (4 * beat + e)), 8'(2 * (4 * beat + e)), 8'(4 * beat + e)};
      end
      send_beat(data, tuser(2, beat, 0, row_tag), beat == 15);
    end
  endtask

  task automatic send_restore();
    send_beat('0, tuser(3, 0, 0, 0), 1'b1);
  endtask

  // request one fetch and hold it until accepted, called at a falling clk_core edge
  task automatic fetch(int x, int y, int picture);
    int waited = 0;
    req_valid   = 1'b1;
    req_x       = 13'(x);
    req_y       = 13'(y);
    req_picture = 2'(picture);
    while (req_ready !== 1'b1) begin
      @(negedge clk_core);
      waited++;
      if (waited > 200) begin
        $display("four_state_tb: FAIL fetch (%0d, %0d) not accepted in 200 cycles", x, y);
        stalls++;
        req_valid = 1'b0;
        return;
      end
    end
    @(negedge clk_core);
    req_valid = 1'b0;
    accepted++;
    $display("four_state_tb: fetch (%0d, %0d) picture %0d accepted after %0d cycles", x, y, picture, waited);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  initial begin
    // assert both resets together from power-up for the minimum length
    $display("four_state_tb: both resets low for %0.1f ns", RESET_NS);
    fork
      begin
        repeat (10) @(posedge clk_core);
        in_reset_core = 1'b1;
      end
      begin
        repeat (4) @(posedge clk_recon);
        in_reset_recon = 1'b1;
      end
    join_none
    #(RESET_NS);
    rst_core_n  = 1'b1;
    rst_recon_n = 1'b1;
    in_reset_core  = 1'b0;
    in_reset_recon = 1'b0;
    checking = 1'b1;
    $display("four_state_tb: resets released at %0t, checking every cycle from here", $time);

    // fetch before any picture start, which must be an error fetch
    @(negedge clk_core);
    fetch(0, 0, PICTURE);

    // wait for the stream port, then open a picture and send four tiles of CTU 0
    @(negedge clk_recon);
    send_picture_start(WIDTH_CTUS, HEIGHT_CTUS, PICTURE);
    $display("four_state_tb: picture start sent at %0t", $time);
    send_tile(0, 0, 0);
    send_tile(1, 0, 3);
    send_tile(0, 1, 15);
    send_tile(1, 1, 255);
    $display("four_state_tb: four tiles sent at %0t", $time);

    // restore a snapshot that was never written, then write one and restore it
    send_restore();
    wait_core(80);
    $display("four_state_tb: restore of an unwritten snapshot done at %0t", $time);
    @(negedge clk_recon);
    send_snapshot(2);
    send_restore();
    wait_core(90);
    $display("four_state_tb: restore of the written snapshot done at %0t", $time);

    // fetch written tiles and the main error cases
    @(negedge clk_core);
    fetch(0, 0, PICTURE);
    fetch(4, 4, PICTURE);
    fetch(3, 8, PICTURE);
    fetch(0, 0, PICTURE + 2);
    fetch(8 * 8 * WIDTH_CTUS + 8, 0, PICTURE);
    fetch(64, 64, PICTURE);
    wait_core(40);
    checking = 1'b0;

    // report
    $display("four_state_tb: control outputs checked in %0d clk_core and %0d clk_recon cycles after reset, %0d unknown",
             core_cycles, recon_cycles, control_unknown);
    $display("four_state_tb: %0d fetches accepted, %0d results (%0d error results)", accepted, results, error_results);
    $display("four_state_tb: ref_data unknown in %0d results, unknown in %0d and nonzero in %0d idle cycles",
             ref_result_unknown, ref_idle_unknown, ref_idle_nonzero);
    $display("four_state_tb: palette entries read %0d, unknown %0d of a never written snapshot, %0d of a written one",
             pal_entries, pal_unwritten_unknown, pal_written_unknown);
    $display("four_state_tb: pal_data or pal_index unknown in %0d cycles with pal_valid low (left open by the specification)",
             pal_idle_unknown);
    if (control_unknown == 0 && reset_faults == 0 && stalls == 0 && results == accepted && accepted == 7
        && ref_result_unknown == 0 && ref_idle_unknown == 0 && ref_idle_nonzero == 0 && pal_written_unknown == 0
        && pal_entries == 128) begin
      $display("four_state_tb: PASS");
    end else begin
      $display("four_state_tb: FAIL");
    end
    $finish;
  end

  // stop a run that hangs
  initial begin
    #5000;
    $display("four_state_tb: FAIL time limit reached");
    $finish;
  end
endmodule
