// Column 63 of one CTU (64 rows of 10 bits), written two rows at a time behind its own clock gate
module edge_column (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         capture,
  input  logic [4:0]   capture_pair,
  input  logic [9:0]   capture_even,
  input  logic [9:0]   capture_odd,
  output logic [639:0] column
);

  logic gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // rows 2*capture_pair and 2*capture_pair+1
  always_ff @(posedge gated_clk) begin
    for (int pair = 0; pair < 32; pair++) begin
      if (capture && capture_pair == pair[4:0]) begin
        column[pair*20 +: 10]      <= capture_even;
        column[pair*20 + 10 +: 10] <= capture_odd;
      end
    end
  end

endmodule
