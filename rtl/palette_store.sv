// Palette snapshot store
module palette_store (
  input  logic        clk_core,
  input  logic        core_reset,

  input  logic        palette_valid,
  output logic        palette_ready,
  output logic        palette_busy,
  input  logic        palette_restore,
  input  logic [3:0]  palette_beat,
  input  logic [2:0]  palette_tag,
  input  logic [99:0] palette_data,

  output logic        pal_valid,
  output logic        pal_last,
  output logic [5:0]  pal_index,
  output logic [27:0] pal_data
);

  logic        writing;
  logic [1:0]  write_entry;
  logic        reading;
  logic [5:0]  read_index;
  logic        data_valid;
  logic [5:0]  data_index;
  logic        macro_enable;
  logic [5:0]  macro_address;
  logic [27:0] macro_write_data;
  logic [27:0] macro_read_data;

  // write a snapshot beat one entry a cycle while the decoder holds it
  // The decoder offers nothing while busy, so a write never meets the readout.
  assign writing       = palette_valid && !palette_restore;
  assign palette_ready = palette_restore || write_entry == 2'd3;

  // stay busy until the last entry is in the output register
  assign palette_busy = reading || data_valid;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      write_entry <= 2'd0;
      reading     <= 1'b0;
    end else begin
      write_entry <= write_entry + {1'b0, writing};
      if (palette_valid && palette_restore) begin
        reading <= 1'b1;
      end else if (read_index == 6'd63) begin
        reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (palette_valid && palette_restore) begin
      read_index <= 6'd0;
    end else begin
      read_index <= read_index + {5'd0, reading};
    end
  end

  // share the single port between writes and the readout
  assign macro_enable     = writing || reading;
  assign macro_address    = writing ? {palette_beat, write_entry} : read_index;
  assign macro_write_data = {palette_tag, palette_data[25*write_entry +: 25]};

  sram_palette u_sram (
    .clk        (clk_core),
    .enable     (macro_enable),
    .write      (writing),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (macro_read_data)
  );

  // register the readout, zero between entries
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      data_valid <= 1'b0;
      pal_valid  <= 1'b0;
      pal_last   <= 1'b0;
      pal_index  <= '0;
      pal_data   <= '0;
    end else begin
      data_valid <= reading;
      pal_valid  <= data_valid;
      pal_last   <= data_valid && data_index == 6'd63;
      pal_index  <= data_valid ? data_index : 6'd0;
      pal_data   <= data_valid ? macro_read_data : 28'd0;
    end
  end

  always_ff @(posedge clk_core) begin
    data_index <= read_index;
  end

endmodule
