// Sub-block decoder
module decoder (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         load,
  input  logic [127:0] field,
  input  logic [3:0]   width,
  input  logic [7:0]   minimum,
  output logic [127:0] samples
);

  logic         field_clock;
  logic [127:0] field_held;
  logic [3:0]   width_held;
  logic [7:0]   minimum_held;
  logic         held;

  logic [7:0]   offset [16];
  logic [127:0] samples_next;
  logic         samples_clock;

  // hold the tapped field for the add stage
  clock_gate u_field_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (field_clock)
  );

  always_ff @(posedge field_clock) begin
    field_held   <= field;
    width_held   <= width;
    minimum_held <= minimum;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      held <= 1'b0;
    end else begin
      held <= load;
    end
  end

  // pick each offset by width
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      offset[i] = field_held[8*i +: 8] & {8{width_held[3]}};
      offset[i][3:0] = offset[i][3:0] | (field_held[4*i +: 4] & {4{width_held[2]}});
      offset[i][1:0] = offset[i][1:0] | (field_held[2*i +: 2] & {2{width_held[1]}});
      offset[i][0] = offset[i][0] | (field_held[i] & width_held[0]);
    end
  end

  // add the minimum
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      samples_next[8*i +: 8] = minimum_held + offset[i];
    end
  end

  clock_gate u_samples_gate (
    .clk         (clk),
    .enable      (held),
    .test_enable (scan_en),
    .gated_clk   (samples_clock)
  );

  always_ff @(posedge samples_clock) begin
    samples <= samples_next;
  end

endmodule
