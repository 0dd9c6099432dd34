// Index bank
module index_store (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,

  input  logic        write_valid,
  input  logic [5:0]  write_address,
  input  logic [15:0] write_value,
  input  logic [3:0]  write_groups
);

  logic        write_enable_q;
  logic [5:0]  write_address_q;
  logic [15:0] write_value_q;
  logic [3:0]  write_groups_q;
  logic [63:0] write_mask;

  // register the write beside the macro
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_enable_q <= 1'b0;
    end else begin
      write_enable_q <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      write_address_q <= write_address;
      write_value_q   <= write_value;
      write_groups_q  <= write_groups;
    end
  end

  // expand one entry to its group of the word
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      write_mask[16*e +: 16] = {16{write_groups_q[e]}};
    end
  end

  // read address comes unregistered from the request port
  sram_index u_sram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable_q),
    .write_address (write_address_q),
    .write_data    ({4{write_value_q}}),
    .write_mask    (write_mask)
  );

endmodule
