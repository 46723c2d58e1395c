// 4:2 compressor row over a vector, carries out of the top bit dropped
module compressor_4to2 #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] pair_low;
  logic [WIDTH-1:0] pair_high;
  logic [WIDTH-1:0] parity;
  logic [WIDTH-1:0] outer;
  logic [WIDTH-1:0] inner;
  logic [WIDTH-1:0] middle;

  assign pair_low  = a ^ b;
  assign pair_high = c ^ d;
  assign parity    = pair_low ^ pair_high;
  assign outer     = (a & b) | (a & c) | (b & c);
  assign inner     = {outer[WIDTH-2:0], 1'b0};
  assign sum       = parity ^ inner;
  assign middle    = (parity & inner) | (~parity & d);
  assign carry     = {middle[WIDTH-2:0], 1'b0};

endmodule
