// Two-entry input buffer whose ready comes from a flop
module beat_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,

  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_take
);

  logic [WIDTH-1:0] entry [2];
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             push;
  logic             pop;

  assign push = in_valid && in_ready;
  assign pop  = out_take && out_valid;

  always_comb begin
    count_next = count;
    if (push && !pop)
      count_next = count + 2'd1;
    else if (pop && !push)
      count_next = count - 2'd1;
  end

  // pointers and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
      in_ready      <= 1'b0;
    end else begin
      if (push)
        write_pointer <= !write_pointer;
      if (pop)
        read_pointer <= !read_pointer;
      count    <= count_next;
      in_ready <= count_next != 2'd2;
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (push)
      entry[write_pointer] <= in_data;
  end

  assign out_valid = count != 2'd0;
  assign out_data  = entry[read_pointer];

`ifndef SYNTHESIS
  take_only_when_valid: assert property (@(posedge clk) disable iff (!rst_n) !out_take || out_valid);
  never_over_two: assert property (@(posedge clk) disable iff (!rst_n) count != 2'd3);
`endif

endmodule
