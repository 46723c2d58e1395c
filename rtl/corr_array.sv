// Correlation array. The operand register's seven differences and the residual go to 18
// lanes, which form the 36 correlation terms of each sample over its two cycles and sum
// them over the block. A block's last sample carries an end mark through the phases, and
// each phase's sums are copied into the snapshot in the slot after that phase's last add.
//
// Stages: the operand register is loaded at the end of D1 (cycle T, the cycle of
// sample_valid); M1 registers the phase-zero product at the end of T+1 and the phase-one
// product at the end of T+2; A1 updates the phase-zero accumulators at the end of T+2 and
// the phase-one accumulators at the end of T+3. The snapshots of a block's last sample are
// copied at the end of T+3 and T+4, well ahead of record_valid, which the candidate
// pipe raises at T+7+CAND_FILTERS.
module corr_array (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           operand_valid,
  input  logic           operand_first,
  input  logic           operand_last,
  input  logic [76:0]    operand_differences,
  input  logic [10:0]    operand_residual,
  input  logic           record_valid,
  output logic [1151:0]  record_sum
);

  // Lane table: each lane's fixed operand and its partners in the two phases.
  // Operands 0 to 6 are the differences and 7 is the residual.
  localparam int LANES = 18;

  // Operand table as {fixed, phase zero, phase one}, three bits each
  function automatic logic [8:0] lane_operands(input int lane);
    case (lane)
      0: return {3'd0, 3'd0, 3'd1};
      1: return {3'd0, 3'd2, 3'd3};
      2: return {3'd0, 3'd4, 3'd5};
      3: return {3'd0, 3'd6, 3'd7};
      4: return {3'd1, 3'd1, 3'd2};
      5: return {3'd1, 3'd3, 3'd4};
      6: return {3'd1, 3'd5, 3'd6};
      7: return {3'd2, 3'd2, 3'd3};
      8: return {3'd2, 3'd4, 3'd5};
      9: return {3'd2, 3'd6, 3'd7};
      10: return {3'd3, 3'd3, 3'd4};
      11: return {3'd3, 3'd6, 3'd7};
      12: return {3'd4, 3'd4, 3'd5};
      13: return {3'd4, 3'd6, 3'd7};
      14: return {3'd5, 3'd6, 3'd7};
      15: return {3'd5, 3'd3, 3'd5};
      16: return {3'd6, 3'd6, 3'd7};
      17: return {3'd7, 3'd1, 3'd7};
      default: return '0;
    endcase
  endfunction

  function automatic int fixed_of(input int lane);
    logic [8:0] operands;
    operands = lane_operands(lane);
    return int'(operands[8:6]);
  endfunction

  function automatic int partner_zero_of(input int lane);
    logic [8:0] operands;
    operands = lane_operands(lane);
    return int'(operands[5:3]);
  endfunction

  function automatic int partner_one_of(input int lane);
    logic [8:0] operands;
    operands = lane_operands(lane);
    return int'(operands[2:0]);
  endfunction

  // Position of the product of operands i and j in the record.
  function automatic int term_index(input int first, input int second);
    int low;
    int high;
    low  = (first < second) ? first : second;
    high = (first < second) ? second : first;
    if (high == 7) begin
      return 28 + low;
    end
    return 7*low - (low*(low - 1))/2 + high - low;
  endfunction

  logic [10:0] operand [8];
  logic        phase_one;
  logic        add_phase_one;
  logic        select_zero;
  logic        select_one;
  logic        end_zero;
  logic        end_one;
  logic        copy_one;
  logic        accumulate_zero_clk;
  logic        accumulate_one_clk;
  logic        snapshot_zero_clk;
  logic        snapshot_one_clk;

  for (genvar i = 0; i < 7; i++) begin : g_operand
    assign operand[i] = operand_differences[i*11 +: 11];
  end

  assign operand[7] = operand_residual;

  // phase and end marks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_one     <= 1'b0;
      add_phase_one <= 1'b0;
      select_zero   <= 1'b0;
      select_one    <= 1'b0;
      end_zero      <= 1'b0;
      end_one       <= 1'b0;
      copy_one      <= 1'b0;
    end else begin
      phase_one     <= operand_valid;
      add_phase_one <= phase_one;
      select_zero   <= operand_valid & ~operand_first;
      select_one    <= phase_one & ~operand_first;
      end_zero      <= operand_valid & operand_last;
      end_one       <= end_zero;
      copy_one      <= end_one;
    end
  end

  // Accumulators and snapshots are gated per phase. A phase-zero accumulator only ever
  // clocks while A1 holds a phase-zero product, and likewise for phase one. The phase-zero
  // snapshot copies while A1 does the last phase-one add (end_one).
  clock_gate u_gate_accumulate_zero (
    .clk         (clk),
    .enable      (phase_one),
    .test_enable (scan_en),
    .gated_clk   (accumulate_zero_clk)
  );

  clock_gate u_gate_accumulate_one (
    .clk         (clk),
    .enable      (add_phase_one),
    .test_enable (scan_en),
    .gated_clk   (accumulate_one_clk)
  );

  clock_gate u_gate_snapshot_zero (
    .clk         (clk),
    .enable      (end_one),
    .test_enable (scan_en),
    .gated_clk   (snapshot_zero_clk)
  );

  clock_gate u_gate_snapshot_one (
    .clk         (clk),
    .enable      (copy_one),
    .test_enable (scan_en),
    .gated_clk   (snapshot_one_clk)
  );

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    corr_lane u_lane (
      .clk                 (clk),
      .accumulate_zero_clk (accumulate_zero_clk),
      .accumulate_one_clk  (accumulate_one_clk),
      .snapshot_zero_clk   (snapshot_zero_clk),
      .snapshot_one_clk    (snapshot_one_clk),
      .phase_one           (phase_one),
      .select_zero         (select_zero),
      .select_one          (select_one),
      .fixed_operand       (operand[fixed_of(l)]),
      .phase_zero_operand  (operand[partner_zero_of(l)]),
      .phase_one_operand   (operand[partner_one_of(l)]),
      .sum_zero            (record_sum[term_index(fixed_of(l), partner_zero_of(l))*32 +: 32]),
      .sum_one             (record_sum[term_index(fixed_of(l), partner_one_of(l))*32 +: 32])
    );
  end

  // The sequencer holds a block's last sample until record_pending falls, so a copy
  // should never find the previous record still waiting.
`ifndef SYNTHESIS
  snapshot_free: assert property (@(posedge clk) disable iff (!rst_n) !(end_one || copy_one) || !record_valid);
`endif

endmodule
