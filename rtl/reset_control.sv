// Reset sequencing
module reset_control (
  input  logic clk_core,
  input  logic clk_recon,
  input  logic rst_core_n,
  input  logic rst_recon_n,
  output logic core_reset,
  output logic stream_close,
  output logic stream_clear
);

  logic core_request_n;
  logic recon_request_n;
  logic core_confirm;
  logic core_hold;
  logic fifo_cleared;

  // synchronize both raw resets into the recon domain
  sync_cell u_core_request (
    .clk      (clk_recon),
    .data_in  (rst_core_n),
    .data_out (core_request_n)
  );

  sync_cell u_recon_request (
    .clk      (clk_recon),
    .data_in  (rst_recon_n),
    .data_out (recon_request_n)
  );

  // hold the core in reset until the FIFO is cleared
  // The hold is set from the synchronized request alone, so it starts up
  // correctly from any flop state while both resets are asserted.
  always_ff @(posedge clk_recon) begin
    core_hold    <= !core_request_n || (core_hold && !fifo_cleared);
    fifo_cleared <= stream_clear;
  end

  // take the hold into the core domain
  sync_cell u_core_hold (
    .clk      (clk_core),
    .data_in  (core_hold),
    .data_out (core_reset)
  );

  // confirm the core reset back in the recon domain
  sync_cell u_core_confirm (
    .clk      (clk_recon),
    .data_in  (core_reset),
    .data_out (core_confirm)
  );

  // clear the write side only while the read side is confirmed in reset
  assign stream_clear = core_hold && core_confirm;

  // close the port for either reset and for the whole core sequence
  assign stream_close = !recon_request_n || !core_request_n || core_hold || core_confirm;

endmodule
