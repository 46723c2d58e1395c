// Adds a biased carry-save product to a 32-bit running sum
module accumulate_adder (
  input  logic [31:0] base,
  input  logic [22:0] product_sum,
  input  logic [22:0] product_carry,
  output logic [31:0] total
);

  logic        sum_top;
  logic        carry_top;
  logic [9:0]  high;
  logic [31:0] row_sum;
  logic [31:0] row_carry;

  // Bit 22 of both product words and the -2^22 bias give a field worth -1, 0 or +1 at
  // bit 22. We write it out as one vector so the 3:2 row stays three inputs wide.
  assign sum_top   = product_sum[22];
  assign carry_top = product_carry[22];
  assign high      = {{9{~(sum_top | carry_top)}}, ~(sum_top ^ carry_top)};

  carry_save_adder #(.WIDTH(32)) u_row (
    .a     (base),
    .b     ({high, product_sum[21:0]}),
    .c     ({10'd0, product_carry[21:0]}),
    .sum   (row_sum),
    .carry (row_carry)
  );

  assign total = row_sum + row_carry;

endmodule
