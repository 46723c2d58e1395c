// Reset synchronizer: assertion and release both follow two clock edges
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  logic meta;

  // No reset of its own, because the scan flops of the kit have none.
  always_ff @(posedge clk) begin
    meta  <= rst_pin_n;
    rst_n <= meta;
  end

endmodule
