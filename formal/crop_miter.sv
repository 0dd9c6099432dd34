// Crop miter
module crop_miter (
  input wire          core_reset_next,
  input wire          fetch_request,
  input wire          fetch_error,
  input wire [2:0]    fetch_offset_x,
  input wire [2:0]    fetch_offset_y_next,
  input wire [1:0]    fetch_corner_bank,
  input wire [1023:0] lane_samples
);

  // one clock edge every two solver steps
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // Drive the fetch as fetch_accept does, where fetch_offset_y changes only at an edge that
  // raises fetch_valid or ends a reset cycle. fetch_accept_guarantee.sv proves this on fetch_accept.
  reg       core_reset = 1'b0;
  reg       fetch_valid = 1'b0;
  reg [2:0] fetch_offset_y = 3'd0;

  always @(posedge clk) begin
    core_reset  <= core_reset_next;
    fetch_valid <= fetch_request;
    if (fetch_request || core_reset) begin
      fetch_offset_y <= fetch_offset_y_next;
    end
  end

  // Hold scan_en low, as in functional mode. It only reaches the clock gates' test enable.
  wire scan_en = 1'b0;

  wire         ref_valid_original;
  wire         ref_error_original;
  wire [911:0] ref_data_original;
  wire         ref_valid_mutant;
  wire         ref_error_mutant;
  wire [911:0] ref_data_mutant;

  crop u_original (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .fetch_valid       (fetch_valid),
    .fetch_error       (fetch_error),
    .fetch_offset_x    (fetch_offset_x),
    .fetch_offset_y    (fetch_offset_y),
    .fetch_corner_bank (fetch_corner_bank),
    .lane_samples      (lane_samples),
    .ref_valid         (ref_valid_original),
    .ref_error         (ref_error_original),
    .ref_data          (ref_data_original)
  );

  crop_mutant u_mutant (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .fetch_valid       (fetch_valid),
    .fetch_error       (fetch_error),
    .fetch_offset_x    (fetch_offset_x),
    .fetch_offset_y    (fetch_offset_y),
    .fetch_corner_bank (fetch_corner_bank),
    .lane_samples      (lane_samples),
    .ref_valid         (ref_valid_mutant),
    .ref_error         (ref_error_mutant),
    .ref_data          (ref_data_mutant)
  );

  always @* begin
    ref_valid_equal: assert (ref_valid_original == ref_valid_mutant);
    ref_error_equal: assert (ref_error_original == ref_error_mutant);
    ref_data_equal: assert (ref_data_original == ref_data_mutant);
  end

endmodule
