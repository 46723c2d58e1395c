// Candidate distortion. The lanes measure each candidate filter's squared error over the
// block while this unit carries the valid, first and end marks beside them. After a
// block's last add the errors are copied into the snapshot, and the best index is found
// by comparing one candidate a cycle against the filter-off error and the best so far.
//
// Stages: C1 works on the operand register in cycle T+1 (T is the cycle of the last
// sample_valid), C2 to C4 follow in T+2 to T+4, and C5 adds the square at the end of T+5.
// The error snapshot is copied at the end of T+6, the search takes T+7 to T+6+CAND_FILTERS,
// and record_valid is high from T+7+CAND_FILTERS, so 11 cycles after sample_valid for
// four candidates.
module cand_dist #(
  parameter int CAND_FILTERS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       operand_valid,
  input  logic                       operand_first,
  input  logic                       operand_last,
  input  logic [76:0]                operand_differences,
  input  logic [9:0]                 operand_source,
  input  logic [9:0]                 operand_alf,
  input  logic [CAND_FILTERS*28-1:0] operand_coefficients,
  input  logic [31:0]                filter_off_error,
  input  logic                       record_release,
  output logic                       record_valid,
  output logic                       record_pending,
  output logic [CAND_FILTERS*32-1:0] record_error,
  output logic [2:0]                 record_best
);

  logic [4:1]  stage_valid;
  logic [4:1]  stage_first;
  logic [4:1]  stage_last;
  logic        in_flight;
  logic [9:0]  source_c3;
  logic [9:0]  alf_c3;
  logic [31:0] lane_error [CAND_FILTERS];
  logic [31:0] error_snapshot [CAND_FILTERS];
  logic [31:0] compare_error [CAND_FILTERS+1];
  logic        copy_error;
  logic        snapshot_clk;
  logic        search_active;
  logic [1:0]  search_index;
  logic        search_done;
  logic [31:0] search_error;
  logic [31:0] best_error;

  // marks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last  <= '0;
      copy_error  <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[3:1], operand_valid};
      stage_first <= {stage_first[3:1], operand_first};
      stage_last  <= {stage_last[3:1], operand_valid & operand_last};
      copy_error  <= stage_last[4];
    end
  end

  assign in_flight = operand_valid | (|stage_valid[3:1]);

  // The operand register still holds the sample while it is in C2, so one register
  // carries the chroma samples into C3.
  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      source_c3 <= operand_source;
      alf_c3    <= operand_alf;
    end
  end

  // lanes
  for (genvar k = 0; k < CAND_FILTERS; k++) begin : g_lane
    cand_lane u_lane (
      .clk             (clk),
      .scan_en         (scan_en),
      .in_flight       (in_flight),
      .differences     (operand_differences),
      .coefficients    (operand_coefficients[k*28 +: 28]),
      .source          (source_c3),
      .alf             (alf_c3),
      .accumulate      (stage_valid[4]),
      .accumulate_load (stage_first[4]),
      .error           (lane_error[k])
    );
  end

  // error snapshot
  clock_gate u_gate_error_snapshot (
    .clk         (clk),
    .enable      (copy_error),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  for (genvar k = 0; k < CAND_FILTERS; k++) begin : g_snapshot
    always_ff @(posedge snapshot_clk) begin
      error_snapshot[k] <= lane_error[k];
    end

    assign record_error[k*32 +: 32] = error_snapshot[k];
    assign compare_error[k+1]       = error_snapshot[k];
  end

  // best search, lowest index kept on a tie
  assign compare_error[0] = filter_off_error;
  assign search_error     = error_snapshot[search_index];
  assign best_error       = compare_error[record_best];
  assign search_done      = search_index == 2'(CAND_FILTERS - 1);

  always_ff @(posedge clk) begin
    if (copy_error) begin
      record_best <= 3'd0;
    end else if (search_active && search_error < best_error) begin
      record_best <= {1'b0, search_index} + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_active <= 1'b0;
      search_index  <= 2'd0;
      record_valid  <= 1'b0;
    end else begin
      if (copy_error) begin
        search_active <= 1'b1;
        search_index  <= 2'd0;
      end else if (search_active) begin
        search_active <= !search_done;
        search_index  <= search_index + 2'd1;
      end

      if (search_active && search_done) begin
        record_valid <= 1'b1;
      end else if (record_release) begin
        record_valid <= 1'b0;
      end
    end
  end

  assign record_pending = (operand_valid & operand_last) | (|stage_last) | copy_error | search_active
                        | record_valid;

`ifndef SYNTHESIS
  snapshot_free: assert property (@(posedge clk) disable iff (!rst_n) !copy_error || !record_valid);
`endif

endmodule
