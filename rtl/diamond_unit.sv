// Diamond unit. In the cycle of sample_valid we take the three window columns around the
// sample's centre column, pick the four diamond rows with the sequencer's tap selects and
// form the seven differences from the collocated sample. The operand register then holds
// them with the residual, the chroma samples and the block marks for the sample's two
// cycles, and the coefficient register is loaded only with a block's first sample.
module diamond_unit #(
  parameter int CAND_FILTERS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       sample_valid,
  input  logic [199:0]               window,
  input  logic                       sample_odd,
  input  logic [1:0]                 tap_above_sel,
  input  logic [1:0]                 tap_below_sel,
  input  logic [1:0]                 tap_below2_sel,
  input  logic [9:0]                 chroma_source,
  input  logic [9:0]                 chroma_alf,
  input  logic [10:0]                chroma_residual,
  input  logic                       block_first,
  input  logic                       block_last,
  input  logic [CAND_FILTERS*28-1:0] block_coeff,

  // Operand register bundle. operand_valid is high in the first of the sample's two
  // cycles and every other field holds until the next sample. Difference i sits at
  // bits i*11 +: 11 (signed), and the coefficients keep block_coeff's layout.
  output logic                       operand_valid,
  output logic                       operand_first,
  output logic                       operand_last,
  output logic [76:0]                operand_differences,
  output logic [10:0]                operand_residual,
  output logic [9:0]                 operand_source,
  output logic [9:0]                 operand_alf,
  output logic [CAND_FILTERS*28-1:0] operand_coefficients
);

  logic [9:0]  luma [4][5];
  logic [9:0]  left [4];
  logic [9:0]  centre [4];
  logic [9:0]  right [4];
  logic [9:0]  collocated;
  logic [9:0]  tap [7];
  logic [76:0] differences;
  logic        operand_clk;
  logic        coefficient_clk;

  // column select around the centre
  for (genvar j = 0; j < 4; j++) begin : g_row
    for (genvar k = 0; k < 5; k++) begin : g_column
      assign luma[j][k] = window[(j*5 + k)*10 +: 10];
    end

    assign left[j]   = sample_odd ? luma[j][2] : luma[j][0];
    assign centre[j] = sample_odd ? luma[j][3] : luma[j][1];
    assign right[j]  = sample_odd ? luma[j][4] : luma[j][2];
  end

  // diamond rows
  assign collocated = centre[1];
  assign tap[0]     = centre[tap_above_sel];
  assign tap[1]     = left[1];
  assign tap[2]     = right[1];
  assign tap[3]     = left[tap_below_sel];
  assign tap[4]     = centre[tap_below_sel];
  assign tap[5]     = right[tap_below_sel];
  assign tap[6]     = centre[tap_below2_sel];

  for (genvar i = 0; i < 7; i++) begin : g_difference
    assign differences[i*11 +: 11] = {1'b0, tap[i]} - {1'b0, collocated};
  end

  // operand register
  clock_gate u_gate_operands (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_differences <= differences;
    operand_residual    <= chroma_residual;
    operand_source      <= chroma_source;
    operand_alf         <= chroma_alf;
  end

  clock_gate u_gate_coefficients (
    .clk         (clk),
    .enable      (sample_valid & block_first),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    operand_coefficients <= block_coeff;
  end

  // marks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last  <= 1'b0;
    end else begin
      operand_valid <= sample_valid;
      if (sample_valid) begin
        operand_first <= block_first;
        operand_last  <= block_last;
      end
    end
  end

endmodule
