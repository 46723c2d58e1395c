// Candidate lane. Each sample is filtered with the lane's seven power-of-two coefficients
// by shift-and-add, and the squared error of the clipped result against the source is
// summed over the block. C1 leaves the filter sum in carry-save form, C2 rounds and clips
// the offset, C3 forms the error, C4 squares it and C5 accumulates. The pipeline clock runs
// only while a sample is in flight, and the error register clocks only when C5 holds one.
module cand_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        in_flight,
  input  logic [76:0] differences,
  input  logic [27:0] coefficients,
  input  logic [9:0]  source,
  input  logic [9:0]  alf,
  input  logic        accumulate,
  input  logic        accumulate_load,
  output logic [31:0] error
);

  logic        lane_clk;
  logic        error_clk;
  logic [19:0] term [7];
  logic [6:0]  negative;
  logic [2:0]  negative_count;
  logic [19:0] rounding;
  logic [19:0] level_one [4];
  logic [19:0] filter_sum;
  logic [19:0] filter_carry;
  logic [19:0] filter_sum_q;
  logic [19:0] filter_carry_q;
  logic [19:0] filter_total;
  logic [9:0]  offset;
  logic [9:0]  offset_q;
  logic [11:0] filtered;
  logic [9:0]  filtered_clipped;
  logic [10:0] sample_error;
  logic [10:0] sample_error_q;
  logic [22:0] square_sum;
  logic [22:0] square_carry;
  logic [22:0] square_sum_q;
  logic [22:0] square_carry_q;
  logic [31:0] error_total;

  clock_gate u_gate_lane (
    .clk         (clk),
    .enable      (in_flight),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  clock_gate u_gate_error (
    .clk         (clk),
    .enable      (accumulate),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  // C1: coefficient shifts
  for (genvar i = 0; i < 7; i++) begin : g_tap
    logic [3:0]  code;
    logic [2:0]  magnitude;
    logic [19:0] extended;
    logic [19:0] shifted;

    assign code        = coefficients[i*4 +: 4];
    assign magnitude   = code[2:0];
    assign negative[i] = code[3];
    assign extended    = {{9{differences[i*11 + 10]}}, differences[i*11 +: 11]};
    assign shifted     = (magnitude == 3'd0) ? 20'd0 : extended << (magnitude - 3'd1);
    assign term[i]     = negative[i] ? ~shifted : shifted;
  end

  // Negative terms enter as one's complements, so their count goes back in with the
  // rounding constant. A negative zero (1000) adds all ones and a count of one, which
  // cancel. The sum is taken modulo 2^20, which holds every filter sum.
  always_comb begin
    negative_count = 3'd0;
    for (int i = 0; i < 7; i++) begin
      negative_count = negative_count + {2'd0, negative[i]};
    end
  end

  assign rounding = 20'd64 + {17'd0, negative_count};

  compressor_4to2 #(.WIDTH(20)) u_low_taps (
    .a     (term[0]),
    .b     (term[1]),
    .c     (term[2]),
    .d     (term[3]),
    .sum   (level_one[0]),
    .carry (level_one[1])
  );

  compressor_4to2 #(.WIDTH(20)) u_high_taps (
    .a     (term[4]),
    .b     (term[5]),
    .c     (term[6]),
    .d     (rounding),
    .sum   (level_one[2]),
    .carry (level_one[3])
  );

  compressor_4to2 #(.WIDTH(20)) u_final (
    .a     (level_one[0]),
    .b     (level_one[1]),
    .c     (level_one[2]),
    .d     (level_one[3]),
    .sum   (filter_sum),
    .carry (filter_carry)
  );

  always_ff @(posedge lane_clk) begin
    filter_sum_q   <= filter_sum;
    filter_carry_q <= filter_carry;
  end

  // C2: resolve, shift out the rounding bits, clip to -512..511
  assign filter_total = filter_sum_q + filter_carry_q;

  always_comb begin
    if (filter_total[19:16] == 4'b0000 || filter_total[19:16] == 4'b1111) begin
      offset = filter_total[16:7];
    end else if (filter_total[19]) begin
      offset = 10'h200;
    end else begin
      offset = 10'h1ff;
    end
  end

  always_ff @(posedge lane_clk) begin
    offset_q <= offset;
  end

  // C3: filtered sample clipped to 0..1023, then the error against the source
  assign filtered = {2'b00, alf} + {{2{offset_q[9]}}, offset_q};

  always_comb begin
    if (filtered[11]) begin
      filtered_clipped = 10'd0;
    end else if (filtered[10]) begin
      filtered_clipped = 10'h3ff;
    end else begin
      filtered_clipped = filtered[9:0];
    end
  end

  assign sample_error = {1'b0, source} - {1'b0, filtered_clipped};

  always_ff @(posedge lane_clk) begin
    sample_error_q <= sample_error;
  end

  // C4: square
  booth_multiplier u_square (
    .multiplier    (sample_error_q),
    .multiplicand  (sample_error_q),
    .product_sum   (square_sum),
    .product_carry (square_carry)
  );

  always_ff @(posedge lane_clk) begin
    square_sum_q   <= square_sum;
    square_carry_q <= square_carry;
  end

  // C5: accumulate
  accumulate_adder u_accumulate (
    .base          (accumulate_load ? 32'd0 : error),
    .product_sum   (square_sum_q),
    .product_carry (square_carry_q),
    .total         (error_total)
  );

  always_ff @(posedge error_clk) begin
    error <= error_total;
  end

endmodule
