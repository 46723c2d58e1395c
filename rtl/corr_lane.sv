// Correlation lane. The lane owns two terms that share its fixed operand, and multiplies
// by the phase-zero partner in a sample's first cycle and by the phase-one partner in its
// second. M1 leaves the product in carry-save form, and A1 adds it into that phase's
// accumulator, or loads it at a block's first sample when neither accumulator is selected.
// The accumulators and snapshots run on the array's per-phase gated clocks.
module corr_lane (
  input  logic        clk,
  input  logic        accumulate_zero_clk,
  input  logic        accumulate_one_clk,
  input  logic        snapshot_zero_clk,
  input  logic        snapshot_one_clk,
  input  logic        phase_one,
  input  logic        select_zero,
  input  logic        select_one,
  input  logic [10:0] fixed_operand,
  input  logic [10:0] phase_zero_operand,
  input  logic [10:0] phase_one_operand,
  output logic [31:0] sum_zero,
  output logic [31:0] sum_one
);

  logic [10:0] multiplicand;
  logic [22:0] product_sum;
  logic [22:0] product_carry;
  logic [22:0] product_sum_q;
  logic [22:0] product_carry_q;
  logic [31:0] accumulator_zero;
  logic [31:0] accumulator_one;
  logic [31:0] base;
  logic [31:0] total;

  // M1: operand select and multiply
  assign multiplicand = phase_one ? phase_one_operand : phase_zero_operand;

  booth_multiplier u_multiplier (
    .multiplier    (fixed_operand),
    .multiplicand  (multiplicand),
    .product_sum   (product_sum),
    .product_carry (product_carry)
  );

  always_ff @(posedge clk) begin
    product_sum_q   <= product_sum;
    product_carry_q <= product_carry;
  end

  // A1: accumulate or load
  assign base = ({32{select_zero}} & accumulator_zero) | ({32{select_one}} & accumulator_one);

  accumulate_adder u_accumulate (
    .base          (base),
    .product_sum   (product_sum_q),
    .product_carry (product_carry_q),
    .total         (total)
  );

  always_ff @(posedge accumulate_zero_clk) begin
    accumulator_zero <= total;
  end

  always_ff @(posedge accumulate_one_clk) begin
    accumulator_one <= total;
  end

  // block sums
  always_ff @(posedge snapshot_zero_clk) begin
    sum_zero <= accumulator_zero;
  end

  always_ff @(posedge snapshot_one_clk) begin
    sum_one <= accumulator_one;
  end

endmodule
