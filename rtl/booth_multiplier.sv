// Radix-4 Booth multiplier for two 11-bit signed operands, left in carry-save form.
// Each row's sign bit is inverted and the constant that restores it is folded into the
// row prefixes together with a bias of 2^22, so every row is non-negative and the two
// outputs add to exactly the product plus 2^22, with no carry lost above bit 22.
// The accumulate stage takes the bias out again.
module booth_multiplier (
  input  logic [10:0] multiplier,
  input  logic [10:0] multiplicand,
  output logic [22:0] product_sum,
  output logic [22:0] product_carry
);

  logic [12:0] recoded;
  logic [11:0] extended;
  logic [5:0]  select_one;
  logic [5:0]  select_two;
  logic [5:0]  negate;
  logic [11:0] partial [6];
  logic [22:0] row [7];
  logic [22:0] level_one [4];

  // digit recoding
  assign recoded  = {multiplier[10], multiplier, 1'b0};
  assign extended = {multiplicand[10], multiplicand};

  for (genvar i = 0; i < 6; i++) begin : g_digit
    logic [2:0] bits;

    assign bits          = recoded[2*i +: 3];
    assign select_one[i] = bits[1] ^ bits[0];
    assign select_two[i] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    assign negate[i]     = bits[2];

    // partial product, one's complement when negative
    for (genvar k = 0; k < 12; k++) begin : g_bit
      logic shifted;

      if (k == 0) begin : g_low
        assign shifted = 1'b0;
      end else begin : g_upper
        assign shifted = extended[k-1];
      end

      assign partial[i][k] = ((select_one[i] & extended[k]) | (select_two[i] & shifted)) ^ negate[i];
    end
  end

  // rows with sign prefixes, each negate bit in the next row's free low position
  assign row[0] = {9'd0, ~partial[0][11], partial[0][11], partial[0][11], partial[0][10:0]};
  assign row[1] = {8'd0, 1'b1, ~partial[1][11], partial[1][10:0], 1'b0, negate[0]};
  assign row[2] = {6'd0, 1'b1, ~partial[2][11], partial[2][10:0], 1'b0, negate[1], 2'd0};
  assign row[3] = {4'd0, 1'b1, ~partial[3][11], partial[3][10:0], 1'b0, negate[2], 4'd0};
  assign row[4] = {2'd0, 1'b1, ~partial[4][11], partial[4][10:0], 1'b0, negate[3], 6'd0};
  assign row[5] = {1'b0, ~partial[5][11], partial[5][10:0], 1'b0, negate[4], 8'd0};
  assign row[6] = {12'd0, negate[5], 10'd0};

  // reduction: one 4:2 and one 3:2 row side by side, then a 4:2 row
  compressor_4to2 #(.WIDTH(23)) u_low_rows (
    .a     (row[0]),
    .b     (row[1]),
    .c     (row[2]),
    .d     (row[3]),
    .sum   (level_one[0]),
    .carry (level_one[1])
  );

  carry_save_adder #(.WIDTH(23)) u_high_rows (
    .a     (row[4]),
    .b     (row[5]),
    .c     (row[6]),
    .sum   (level_one[2]),
    .carry (level_one[3])
  );

  compressor_4to2 #(.WIDTH(23)) u_final (
    .a     (level_one[0]),
    .b     (level_one[1]),
    .c     (level_one[2]),
    .d     (level_one[3]),
    .sum   (product_sum),
    .carry (product_carry)
  );

endmodule
