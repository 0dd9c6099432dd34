// Index lookup address
module fetch_accept_lookup (
  input  logic [9:3]       request_x,
  input  logic [9:3]       request_y,
  input  logic [15:0][3:0] slot_base,
  output logic [3:0][5:0]  index_address
);

  logic                  column_carry;
  logic                  row_carry;
  logic [1:0][1:0]       row_pair;
  logic [3:0]            row_low;
  logic [3:0]            row_high;
  logic [15:0]           row_select;
  logic [1:0][15:0][3:0] column_slot;
  logic [1:0][3:0]       slot_plain;
  logic [1:0][3:0]       slot_next;
  logic [3:0][3:0]       slot;

  // Bank column 1 always holds the odd tile column x / 8 or x / 8 + 1 without a carry.
  // Bank column 0 takes x / 8 + 1 when x / 8 is odd, which carries into the CTU column when x mod 64 >= 56.
  assign column_carry = (request_x[5:3] == 3'b111);

  // treat rows the same way
  assign row_carry   = (request_y[5:3] == 3'b111);
  assign row_pair[0] = request_y[5:4] + {1'b0, request_y[3]};
  assign row_pair[1] = request_y[5:4];

  // Predecode the CTU row in two halves to keep the load on each port bit small.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      row_low[i]  = (request_y[7:6] == i[1:0]);
      row_high[i] = (request_y[9:8] == i[1:0]);
    end
    for (int i = 0; i < 16; i++) begin
      row_select[i] = row_high[i / 4] && row_low[i % 4];
    end
  end

  // Add the CTU column to every table entry before the row select, so the adders run beside the
  // row decode.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      column_slot[0][i] = slot_base[i] + request_x[9:6] + {3'b000, column_carry};
      column_slot[1][i] = slot_base[i] + request_x[9:6];
    end
  end

  // select the row, and the next row through the table rotated by wiring
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      slot_plain[c] = 4'd0;
      slot_next[c]  = 4'd0;
      for (int i = 0; i < 16; i++) begin
        slot_plain[c] = slot_plain[c] | ({4{row_select[i]}} & column_slot[c][i]);
        slot_next[c]  = slot_next[c] | ({4{row_select[i]}} & column_slot[c][(i + 1) % 16]);
      end
    end
  end

  // form the word address of each bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      slot[b]          = (b < 2 && row_carry) ? slot_next[b % 2] : slot_plain[b % 2];
      index_address[b] = {slot[b], row_pair[b / 2]};
    end
  end

endmodule
