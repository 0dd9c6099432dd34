// Decode window shifter
module lane_shifter #(
  parameter int IN_UNITS  = 48,
  parameter int OUT_UNITS = 32,
  parameter int MAX_SHIFT = 16
) (
  input  logic [16*IN_UNITS-1:0]  data_in,
  input  logic [2:0]              ones,
  input  logic [2:0]              threes,
  input  logic [4:0]              nines,
  output logic [16*OUT_UNITS-1:0] data_out
);

  // The shift is split into base-3 digits, because a three-way AND-OR is one cell. Three layers
  // cover 0 to 44 units.
  localparam int NINE_STEPS   = MAX_SHIFT / 9 + 1;
  localparam int THREE_STEPS  = (MAX_SHIFT >= 6) ? 3 : MAX_SHIFT / 3 + 1;
  localparam int ONE_STEPS    = (MAX_SHIFT >= 2) ? 3 : MAX_SHIFT + 1;
  localparam int WIDE_UNITS   = OUT_UNITS + ((MAX_SHIFT < 8) ? MAX_SHIFT : 8);
  localparam int NARROW_UNITS = OUT_UNITS + ((MAX_SHIFT < 2) ? MAX_SHIFT : 2);
  localparam int PAD_UNITS    = WIDE_UNITS + 36;

  logic [15:0] source [PAD_UNITS];
  logic [15:0] wide   [WIDE_UNITS + 6];
  logic [15:0] narrow [NARROW_UNITS + 2];

  // pad the input with zero units
  always_comb begin
    for (int u = 0; u < PAD_UNITS; u++) begin
      if (u < IN_UNITS) begin
        source[u] = data_in[16*u +: 16];
      end else begin
        source[u] = '0;
      end
    end
  end

  // shift by nine-unit steps
  always_comb begin
    for (int u = 0; u < WIDE_UNITS + 6; u++) begin
      wide[u] = '0;
      if (u < WIDE_UNITS) begin
        if (NINE_STEPS == 1) begin
          wide[u] = source[u];
        end else begin
          for (int k = 0; k < NINE_STEPS; k++) begin
            wide[u] = wide[u] | (source[u + 9 * k] & {16{nines[k]}});
          end
        end
      end
    end
  end

  // shift by three-unit steps
  always_comb begin
    for (int u = 0; u < NARROW_UNITS + 2; u++) begin
      narrow[u] = '0;
      if (u < NARROW_UNITS) begin
        if (THREE_STEPS == 1) begin
          narrow[u] = wide[u];
        end else begin
          for (int k = 0; k < THREE_STEPS; k++) begin
            narrow[u] = narrow[u] | (wide[u + 3 * k] & {16{threes[k]}});
          end
        end
      end
    end
  end

  // shift by single units
  always_comb begin
    for (int u = 0; u < OUT_UNITS; u++) begin
      data_out[16*u +: 16] = '0;
      if (ONE_STEPS == 1) begin
        data_out[16*u +: 16] = narrow[u];
      end else begin
        for (int k = 0; k < ONE_STEPS; k++) begin
          data_out[16*u +: 16] = data_out[16*u +: 16] | (narrow[u + k] & {16{ones[k]}});
        end
      end
    end
  end

endmodule
