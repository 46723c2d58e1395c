// Unit testbench of the arithmetic datapath (diamond unit, correlation array, candidate distortion)
module datapath_tb;

  parameter int CAND_FILTERS = 4;
  parameter int RANDOM_BLOCKS = 80;

  localparam int LATENCY = 7 + CAND_FILTERS;

  logic                       clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic                       scan_en = 1'b0;
  logic                       sample_valid = 1'b0;
  logic [199:0]               window = '0;
  logic                       sample_odd = 1'b0;
  logic [1:0]                 tap_above_sel = 2'd0;
  logic [1:0]                 tap_below_sel = 2'd2;
  logic [1:0]                 tap_below2_sel = 2'd3;
  logic [9:0]                 chroma_source = '0;
  logic [9:0]                 chroma_alf = '0;
  logic [10:0]                chroma_residual = '0;
  logic                       block_first = 1'b0;
  logic                       block_last = 1'b0;
  logic [CAND_FILTERS*28-1:0] block_coeff = '0;
  logic                       record_release = 1'b0;

  logic                       operand_valid;
  logic                       operand_first;
  logic                       operand_last;
  logic [76:0]                operand_differences;
  logic [10:0]                operand_residual;
  logic [9:0]                 operand_source;
  logic [9:0]                 operand_alf;
  logic [CAND_FILTERS*28-1:0] operand_coefficients;
  logic                       record_valid;
  logic                       record_pending;
  logic [1151:0]              record_sum;
  logic [CAND_FILTERS*32-1:0] record_error;
  logic [2:0]                 record_best;

  // datapath as the top connects it
  diamond_unit #(.CAND_FILTERS(CAND_FILTERS)) u_diamond (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .sample_valid         (sample_valid),
    .window               (window),
    .sample_odd           (sample_odd),
    .tap_above_sel        (tap_above_sel),
    .tap_below_sel        (tap_below_sel),
    .tap_below2_sel       (tap_below2_sel),
    .chroma_source        (chroma_source),
    .chroma_alf           (chroma_alf),
    .chroma_residual      (chroma_residual),
    .block_first          (block_first),
    .block_last           (block_last),
    .block_coeff          (block_coeff),
    .operand_valid        (operand_valid),
    .operand_first        (operand_first),
    .operand_last         (operand_last),
    .operand_differences  (operand_differences),
    .operand_residual     (operand_residual),
    .operand_source       (operand_source),
    .operand_alf          (operand_alf),
    .operand_coefficients (operand_coefficients)
  );

  corr_array u_corr (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .operand_valid       (operand_valid),
    .operand_first       (operand_first),
    .operand_last        (operand_last),
    .operand_differences (operand_differences),
    .operand_residual    (operand_residual),
    .record_valid        (record_valid),
    .record_sum          (record_sum)
  );

  cand_dist #(.CAND_FILTERS(CAND_FILTERS)) u_cand (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .operand_valid        (operand_valid),
    .operand_first        (operand_first),
    .operand_last         (operand_last),
    .operand_differences  (operand_differences),
    .operand_source       (operand_source),
    .operand_alf          (operand_alf),
    .operand_coefficients (operand_coefficients),
    .filter_off_error     (record_sum[35*32 +: 32]),
    .record_release       (record_release),
    .record_valid         (record_valid),
    .record_pending       (record_pending),
    .record_error         (record_error),
    .record_best          (record_best)
  );

  // multiplier and accumulate adder, checked on their own
  logic [10:0] check_multiplier = '0;
  logic [10:0] check_multiplicand = '0;
  logic [22:0] check_sum;
  logic [22:0] check_carry;
  logic [31:0] check_base = '0;
  logic [31:0] check_total;

  booth_multiplier u_check_multiplier (
    .multiplier    (check_multiplier),
    .multiplicand  (check_multiplicand),
    .product_sum   (check_sum),
    .product_carry (check_carry)
  );

  accumulate_adder u_check_accumulate (
    .base          (check_base),
    .product_sum   (check_sum),
    .product_carry (check_carry),
    .total         (check_total)
  );

  // bench state
  int          errors = 0;
  int          cycle = 0;
  int          issued = 0;
  int          released = 0;
  int          records_seen = 0;
  int          release_delay_max = 8;
  logic        clock_running = 1'b0;
  logic        valid_before = 1'b0;
  logic [1151:0]              held_sum;
  logic [CAND_FILTERS*32-1:0] held_error;
  logic [2:0]                 held_best;

  logic [1151:0]              expected_sum [$];
  logic [CAND_FILTERS*32-1:0] expected_error [$];
  logic [2:0]                 expected_best [$];
  int                         expected_cycle [$];

  // stimulus reach
  int     offset_clipped = 0;
  int     filtered_clipped = 0;
  int     ties = 0;
  int     held_last = 0;
  int     best_seen [CAND_FILTERS+1];

  longint model_sum [36];
  longint model_error [CAND_FILTERS];
  int     coefficient [CAND_FILTERS][7];

  initial begin
    wait (clock_running);
    forever #1 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (sample_valid && block_last) begin
      issued <= issued + 1;
    end
    if (record_release) begin
      released <= released + 1;
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // model
  function automatic int luma(input logic [199:0] samples, input int row, input int column);
    return int'(samples[(row*5 + column)*10 +: 10]);
  endfunction

  function automatic int coefficient_value(input logic [3:0] code);
    int magnitude;
    magnitude = (code[2:0] == 3'd0) ? 0 : (1 << (code[2:0] - 1));
    return code[3] ? -magnitude : magnitude;
  endfunction

  task automatic model_sample();
    int centre;
    int rows [4];
    int y0;
    int d [8];
    int term;
    int filtered;
    int offset;
    int difference;
    int sample_error;

    centre  = sample_odd ? 3 : 1;
    rows[0] = int'(tap_above_sel);
    rows[1] = 1;
    rows[2] = int'(tap_below_sel);
    rows[3] = int'(tap_below2_sel);
    y0      = luma(window, 1, centre);
    d[0]    = luma(window, rows[0], centre) - y0;
    d[1]    = luma(window, 1, centre - 1) - y0;
    d[2]    = luma(window, 1, centre + 1) - y0;
    d[3]    = luma(window, rows[2], centre - 1) - y0;
    d[4]    = luma(window, rows[2], centre) - y0;
    d[5]    = luma(window, rows[2], centre + 1) - y0;
    d[6]    = luma(window, rows[3], centre) - y0;
    d[7]    = int'(chroma_source) - int'(chroma_alf);

    term = 0;
    for (int i = 0; i < 7; i++) begin
      for (int j = i; j < 7; j++) begin
        model_sum[term] += longint'(d[i] * d[j]);
        term++;
      end
    end
    for (int i = 0; i < 7; i++) begin
      model_sum[28 + i] += longint'(d[i] * d[7]);
    end
    model_sum[35] += longint'(d[7] * d[7]);

    for (int k = 0; k < CAND_FILTERS; k++) begin
      filtered = 0;
      for (int i = 0; i < 7; i++) begin
        filtered += coefficient[k][i] * d[i];
      end
      offset = (filtered + 64) >>> 7;
      if (offset > 511 || offset < -512) begin
        offset_clipped++;
      end
      offset = (offset > 511) ? 511 : (offset < -512) ? -512 : offset;
      difference = int'(chroma_alf) + offset;
      if (difference > 1023 || difference < 0) begin
        filtered_clipped++;
      end
      difference = (difference > 1023) ? 1023 : (difference < 0) ? 0 : difference;
      sample_error = int'(chroma_source) - difference;
      model_error[k] += longint'(sample_error * sample_error);
    end
  endtask

  task automatic model_close();
    logic [1151:0]              sums;
    logic [CAND_FILTERS*32-1:0] errors_packed;
    int                         best;
    longint                     best_value;

    for (int t = 0; t < 36; t++) begin
      if (model_sum[t] > 64'sd2147483647 || model_sum[t] < -64'sd2147483648) begin
        fail($sformatf("model sum %0d out of range", t));
      end
      sums[t*32 +: 32] = model_sum[t][31:0];
    end
    best       = 0;
    best_value = model_sum[35];
    for (int k = 0; k < CAND_FILTERS; k++) begin
      errors_packed[k*32 +: 32] = model_error[k][31:0];
      if (model_error[k] == best_value) begin
        ties++;
      end
      if (model_error[k] < best_value) begin
        best       = k + 1;
        best_value = model_error[k];
      end
    end
    best_seen[best]++;
    expected_sum.push_back(sums);
    expected_error.push_back(errors_packed);
    expected_best.push_back(3'(best));
    expected_cycle.push_back(cycle);
  endtask

  // stimulus
  typedef enum int {RANDOM, EXTREME, HIGH_AROUND, LOW_AROUND, MIXED} luma_mode_t;
  typedef enum int {RESIDUAL_RANDOM, RESIDUAL_HIGH, RESIDUAL_LOW, RESIDUAL_MIXED} residual_mode_t;
  typedef enum int {COEFF_RANDOM, COEFF_PLUS_MAX, COEFF_MINUS_MAX, COEFF_ZERO, COEFF_SAME} coeff_mode_t;

  task automatic set_sample(input luma_mode_t mode, input residual_mode_t residual_mode);
    luma_mode_t     chosen;
    residual_mode_t chosen_residual;
    int             centre;

    chosen = mode;
    if (mode == MIXED) begin
      chosen = luma_mode_t'($urandom_range(3));
    end
    sample_odd     = 1'($urandom_range(1));
    tap_above_sel  = 2'($urandom_range(3));
    tap_below_sel  = 2'($urandom_range(3));
    tap_below2_sel = 2'($urandom_range(3));
    centre         = sample_odd ? 3 : 1;
    for (int p = 0; p < 20; p++) begin
      case (chosen)
        RANDOM:      window[p*10 +: 10] = 10'($urandom_range(1023));
        EXTREME:     window[p*10 +: 10] = $urandom_range(1) ? 10'd1023 : 10'd0;
        HIGH_AROUND: window[p*10 +: 10] = 10'd1023;
        default:     window[p*10 +: 10] = 10'd0;
      endcase
    end
    if (chosen == HIGH_AROUND || chosen == LOW_AROUND) begin
      // Rows other than 1 keep every tap off the collocated sample.
      tap_above_sel  = $urandom_range(1) ? 2'd0 : 2'd2;
      tap_below_sel  = $urandom_range(1) ? 2'd2 : 2'd3;
      tap_below2_sel = $urandom_range(1) ? 2'd3 : 2'd0;
      window[(5 + centre)*10 +: 10] = (chosen == HIGH_AROUND) ? 10'd0 : 10'd1023;
    end

    chosen_residual = residual_mode;
    if (residual_mode == RESIDUAL_MIXED) begin
      chosen_residual = residual_mode_t'($urandom_range(2));
    end
    case (chosen_residual)
      RESIDUAL_HIGH: begin
        chroma_source = 10'd1023;
        chroma_alf    = 10'd0;
      end
      RESIDUAL_LOW: begin
        chroma_source = 10'd0;
        chroma_alf    = 10'd1023;
      end
      default: begin
        chroma_source = 10'($urandom_range(1023));
        chroma_alf    = 10'($urandom_range(1023));
      end
    endcase
    chroma_residual = 11'(int'(chroma_source) - int'(chroma_alf));
  endtask

  task automatic set_coefficients(input coeff_mode_t mode);
    logic [3:0] code;
    logic [3:0] shared [7];

    for (int i = 0; i < 7; i++) begin
      shared[i] = 4'($urandom_range(15));
    end
    for (int k = 0; k < CAND_FILTERS; k++) begin
      for (int i = 0; i < 7; i++) begin
        case (mode)
          COEFF_PLUS_MAX:  code = 4'b0111;
          COEFF_MINUS_MAX: code = 4'b1111;
          COEFF_ZERO:      code = $urandom_range(1) ? 4'b1000 : 4'b0000;
          COEFF_SAME:      code = shared[i];
          default:         code = 4'($urandom_range(15));
        endcase
        block_coeff[k*28 + i*4 +: 4] = code;
        coefficient[k][i] = coefficient_value(code);
      end
    end
  endtask

  task automatic scramble_inputs();
    window          = 200'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    chroma_source   = 10'($urandom);
    chroma_alf      = 10'($urandom);
    chroma_residual = 11'($urandom);
    block_first     = 1'($urandom);
    block_last      = 1'($urandom);
    for (int k = 0; k < CAND_FILTERS; k++) begin
      block_coeff[k*28 +: 28] = 28'($urandom);
    end
  endtask

  // One block; spacing_max is the largest distance between samples (2 is sustained).
  task automatic run_block(input int length, input luma_mode_t mode, input residual_mode_t residual_mode,
                           input coeff_mode_t coeff_mode, input int spacing_max);
    for (int t = 0; t < 36; t++) begin
      model_sum[t] = 0;
    end
    for (int k = 0; k < CAND_FILTERS; k++) begin
      model_error[k] = 0;
    end

    for (int n = 0; n < length; n++) begin
      if (n == length - 1 && record_pending) begin
        held_last++;
        while (record_pending) begin
          @(negedge clk);
        end
      end
      set_sample(mode, residual_mode);
      if (n == 0) begin
        set_coefficients(coeff_mode);
      end
      sample_valid = 1'b1;
      block_first  = (n == 0);
      block_last   = (n == length - 1);
      model_sample();
      if (block_last) begin
        model_close();
      end
      @(negedge clk);
      sample_valid = 1'b0;
      scramble_inputs();
      repeat ($urandom_range(spacing_max, 2) - 1) begin
        @(negedge clk);
      end
    end
  endtask

  // record checks
  always @(negedge clk) begin
    if (rst_n) begin
      if (record_pending !== (issued != released)) begin
        fail($sformatf("record_pending %b with %0d records outstanding", record_pending, issued - released));
      end

      if (record_valid && !valid_before) begin
        records_seen++;
        held_sum   = record_sum;
        held_error = record_error;
        held_best  = record_best;
        if (expected_sum.size() == 0) begin
          fail("record with none expected");
        end else begin
          if (cycle - expected_cycle[0] != LATENCY) begin
            fail($sformatf("record after %0d cycles, expected %0d", cycle - expected_cycle[0], LATENCY));
          end
          for (int t = 0; t < 36; t++) begin
            if (record_sum[t*32 +: 32] !== expected_sum[0][t*32 +: 32]) begin
              fail($sformatf("record %0d sum %0d is %0d, expected %0d", records_seen, t,
                             $signed(record_sum[t*32 +: 32]), $signed(expected_sum[0][t*32 +: 32])));
            end
          end
          for (int k = 0; k < CAND_FILTERS; k++) begin
            if (record_error[k*32 +: 32] !== expected_error[0][k*32 +: 32]) begin
              fail($sformatf("record %0d error %0d is %0d, expected %0d", records_seen, k,
                             record_error[k*32 +: 32], expected_error[0][k*32 +: 32]));
            end
          end
          if (record_best !== expected_best[0]) begin
            fail($sformatf("record %0d best %0d, expected %0d", records_seen, record_best, expected_best[0]));
          end
          void'(expected_sum.pop_front());
          void'(expected_error.pop_front());
          void'(expected_best.pop_front());
          void'(expected_cycle.pop_front());
        end
      end else if (record_valid) begin
        if (record_sum !== held_sum || record_error !== held_error || record_best !== held_best) begin
          fail("record changed while valid");
        end
      end
      valid_before = record_valid;
    end
  end

  // queue side: release after a random wait, then expect record_valid to fall
  initial begin
    forever begin
      @(negedge clk);
      if (record_valid && rst_n) begin
        repeat ($urandom_range(release_delay_max)) begin
          @(negedge clk);
        end
        record_release = 1'b1;
        @(negedge clk);
        record_release = 1'b0;
        if (record_valid) begin
          fail("record_valid still high the cycle after release");
        end
      end
    end
  end

  // test sequence
  initial begin
    int length;
    int spacing;

    for (int k = 0; k <= CAND_FILTERS; k++) begin
      best_seen[k] = 0;
    end

    // multiplier and accumulate adder over every operand pair
    for (int a = -1024; a < 1024; a++) begin
      for (int b = -1024; b < 1024; b++) begin
        check_multiplier   = 11'(a);
        check_multiplicand = 11'(b);
        check_base         = $urandom;
        #1;
        if (check_total !== check_base + 32'(a * b)) begin
          fail($sformatf("multiplier %0d x %0d plus %0d gives %0d", a, b, check_base, check_total));
        end
      end
    end
    $display("multiplier: every 11-bit operand pair checked");

    clock_running = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // corner blocks: largest sums and errors, shortest block, ties
    run_block(16, HIGH_AROUND, RESIDUAL_HIGH, COEFF_PLUS_MAX, 2);
    run_block(1024, HIGH_AROUND, RESIDUAL_HIGH, COEFF_PLUS_MAX, 2);
    run_block(1024, HIGH_AROUND, RESIDUAL_LOW, COEFF_PLUS_MAX, 2);
    run_block(1024, LOW_AROUND, RESIDUAL_HIGH, COEFF_MINUS_MAX, 2);
    run_block(1024, LOW_AROUND, RESIDUAL_LOW, COEFF_PLUS_MAX, 2);
    run_block(16, EXTREME, RESIDUAL_MIXED, COEFF_ZERO, 2);
    run_block(16, EXTREME, RESIDUAL_MIXED, COEFF_SAME, 2);
    run_block(64, MIXED, RESIDUAL_MIXED, COEFF_RANDOM, 2);
    $display("corner blocks done, %0d records", records_seen);

    // random blocks, back to back and with gaps, quick and slow release
    for (int b = 0; b < RANDOM_BLOCKS; b++) begin
      case ($urandom_range(3))
        0:       length = 16;
        1:       length = 1024;
        default: length = $urandom_range(16, 1024);
      endcase
      spacing           = $urandom_range(1) ? 2 : $urandom_range(2, 6);
      release_delay_max = $urandom_range(1) ? 3 : 60;
      run_block(length, luma_mode_t'($urandom_range(4)), residual_mode_t'($urandom_range(3)),
                coeff_mode_t'($urandom_range(4)), spacing);
      if ($urandom_range(3) == 0) begin
        repeat ($urandom_range(1, 30)) @(negedge clk);
      end
    end

    // every record must leave without further input
    repeat (200) @(negedge clk);
    if (expected_sum.size() != 0) begin
      fail($sformatf("%0d records never arrived", expected_sum.size()));
    end
    if (records_seen != issued) begin
      fail($sformatf("%0d records for %0d blocks", records_seen, issued));
    end

    $display("reach: %0d offsets and %0d filtered samples clipped, %0d ties, %0d last samples held",
             offset_clipped, filtered_clipped, ties, held_last);
    if (offset_clipped == 0 || filtered_clipped == 0 || ties == 0 || held_last == 0) begin
      fail("stimulus missed a corner");
    end
    for (int k = 0; k <= CAND_FILTERS; k++) begin
      $display("reach: best index %0d in %0d records", k, best_seen[k]);
      if (best_seen[k] == 0) begin
        fail($sformatf("best index %0d never seen", k));
      end
    end

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS: CAND_FILTERS=%0d, %0d blocks checked", CAND_FILTERS, records_seen);
    $finish;
  end

  always @(posedge clk) begin
    if (cycle > 2000000) begin
      $fatal(1, "FAIL: bench stalled, %0d errors", errors);
    end
  end

endmodule
