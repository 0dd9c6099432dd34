// Index bank miter
module index_store_miter (
  input wire        core_reset,
  input wire        read_enable,
  input wire [5:0]  read_address,
  input wire        write_request,
  input wire [5:0]  write_address,
  input wire [15:0] write_value,
  input wire [3:0]  write_groups
);

  // one clock edge every two solver steps
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // Keep the write port idle while the core is in reset. The allocator raises write_valid in the
  // first cycle of a core reset when that cycle falls on an index write, which WRITE_DURING_RESET
  // lets through.
`ifdef WRITE_DURING_RESET
  wire write_valid = write_request;
`else
  wire write_valid = write_request && !core_reset;
`endif

  wire [63:0] read_data_original;
  wire [63:0] read_data_mutant;

  index_store u_original (
    .clk           (clk),
    .core_reset    (core_reset),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data_original),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_value   (write_value),
    .write_groups  (write_groups)
  );

  index_store_mutant u_mutant (
    .clk           (clk),
    .core_reset    (core_reset),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data_mutant),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_value   (write_value),
    .write_groups  (write_groups)
  );

  always @* begin
    read_data_equal: assert (read_data_original == read_data_mutant);
  end

endmodule
