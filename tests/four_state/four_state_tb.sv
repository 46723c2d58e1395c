`timescale 1ns/1ps
// Four-state bench: X everywhere at power-up, both resets, then idle; no control output may stay unknown
module four_state_tb;

  localparam realtime CORE_PERIOD = 0.952;
  localparam realtime RING_PERIOD = 10.0;
  localparam int      RESET_CYCLES = 4;
  localparam int      SETTLE_CYCLES = 4;
  localparam int      IDLE_CYCLES = 400;
  localparam int      REPORT_LIMIT = 10;

  // Clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CORE_PERIOD / 2) clk = !clk;
  always #(RING_PERIOD / 2) ring_clk = !ring_clk;

  // Idle inputs
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [39:0] luma_data = '0;
  logic        luma_first = 1'b0;
  logic [1:0]  luma_picture = '0;
  logic        luma_valid = 1'b0;
  logic [79:0] chroma_data = '0;
  logic        chroma_first = 1'b0;
  logic [1:0]  chroma_picture = '0;
  logic        chroma_valid = 1'b0;
  logic        stats_ready = 1'b1;
  logic [7:0]  ring_in = 8'h00;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  logic        luma_ready;
  logic        chroma_ready;
  logic [63:0] stats_data;
  logic        stats_last;
  logic        stats_valid;
  logic [7:0]  ring_out;
  logic [15:0] scan_out;

  ccalf_stats dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .luma_data      (luma_data),
    .luma_first     (luma_first),
    .luma_picture   (luma_picture),
    .luma_valid     (luma_valid),
    .luma_ready     (luma_ready),
    .chroma_data    (chroma_data),
    .chroma_first   (chroma_first),
    .chroma_picture (chroma_picture),
    .chroma_valid   (chroma_valid),
    .chroma_ready   (chroma_ready),
    .stats_data     (stats_data),
    .stats_last     (stats_last),
    .stats_valid    (stats_valid),
    .stats_ready    (stats_ready),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Resets, each held for its own clock's cycles and released away from the edge
  int core_released = 0;
  int ring_released = 0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk) ring_rst_n = 1'b1;
  end

  always @(posedge clk) if (rst_n) core_released <= core_released + 1;
  always @(posedge ring_clk) if (ring_rst_n) ring_released <= ring_released + 1;

  // Sampling at every edge of either clock once both domains are out of reset
  wire armed = core_released >= SETTLE_CYCLES && ring_released >= SETTLE_CYCLES;
  int samples = 0;
  int unknown = 0;

  task automatic sample(input string edge_name);
    if (!armed) return;
    samples++;
    check("luma_ready", $isunknown(luma_ready), $sformatf("%b", luma_ready), edge_name);
    check("chroma_ready", $isunknown(chroma_ready), $sformatf("%b", chroma_ready), edge_name);
    check("stats_valid", $isunknown(stats_valid), $sformatf("%b", stats_valid), edge_name);
    check("stats_last", $isunknown(stats_last), $sformatf("%b", stats_last), edge_name);
    check("ring_out", $isunknown(ring_out), $sformatf("%b", ring_out), edge_name);
    check("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out), edge_name);
  endtask

  task automatic check(input string name, input bit is_unknown, input string value, input string edge_name);
    if (is_unknown) begin
      unknown++;
      if (unknown <= REPORT_LIMIT)
        $display("unknown: %s = %s at %0.3f ns (%s)", name, value, $realtime, edge_name);
    end
  endtask

  always @(posedge clk) sample("clk");
  always @(posedge ring_clk) sample("ring_clk");

  // Verdict
  initial begin
    wait (armed);
    repeat (IDLE_CYCLES) @(posedge clk);
    #0.1;
    $display("four-state: %0d samples of 6 control outputs after reset, %0d unknown", samples, unknown);
    if (samples == 0 || unknown != 0)
      $display("FOUR_STATE FAIL");
    else
      $display("FOUR_STATE PASS");
    $finish;
  end

endmodule
