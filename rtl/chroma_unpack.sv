// Chroma input: a two-beat buffer handing out one pair of samples at a time with its residuals
module chroma_unpack (
  input  logic        clk,
  input  logic        rst_n,

  // chroma port
  input  logic [79:0] chroma_data,
  input  logic        chroma_first,
  input  logic [1:0]  chroma_picture,
  input  logic        chroma_valid,
  output logic        chroma_ready,

  // to the sequencer, sample 2m in the low half of each field
  output logic        pair_valid,
  output logic        pair_beat_start,
  output logic        pair_first,
  output logic [1:0]  pair_picture,
  output logic [19:0] pair_source,
  output logic [19:0] pair_alf,
  output logic [21:0] pair_residual,
  input  logic        pair_take
);

  logic [82:0] head;
  logic        head_valid;
  logic        head_take;
  logic        second_pair;

  beat_buffer #(
    .WIDTH (83)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   ({chroma_picture, chroma_first, chroma_data}),
    .in_valid  (chroma_valid),
    .in_ready  (chroma_ready),
    .out_data  (head),
    .out_valid (head_valid),
    .out_take  (head_take)
  );

  // pair within the head beat
  always_ff @(posedge clk) begin
    if (!rst_n)
      second_pair <= 1'b0;
    else if (pair_take)
      second_pair <= !second_pair;
  end

  assign head_take = pair_take && second_pair;

  assign pair_valid      = head_valid;
  assign pair_beat_start = !second_pair;
  assign pair_first      = head[80];
  assign pair_picture    = head[82:81];
  assign pair_source     = second_pair ? head[39:20] : head[19:0];
  assign pair_alf        = second_pair ? head[79:60] : head[59:40];

  // residuals
  always_comb begin
    for (int sample = 0; sample < 2; sample++)
      pair_residual[sample*11 +: 11] = {1'b0, pair_source[sample*10 +: 10]} - {1'b0, pair_alf[sample*10 +: 10]};
  end

endmodule
