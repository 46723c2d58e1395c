// Staffa-CCALF cross-component ALF statistics engine, top level
module ccalf_stats #(
  parameter int CAND_FILTERS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [39:0] luma_data,
  input  logic        luma_first,
  input  logic [1:0]  luma_picture,
  input  logic        luma_valid,
  output logic        luma_ready,

  input  logic [79:0] chroma_data,
  input  logic        chroma_first,
  input  logic [1:0]  chroma_picture,
  input  logic        chroma_valid,
  output logic        chroma_ready,

  output logic [63:0] stats_data,
  output logic        stats_last,
  output logic        stats_valid,
  input  logic        stats_ready,

  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,

  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  localparam int SET_COEFF_BITS = 2 * CAND_FILTERS * 28;

  // Scan chains are stitched by the flow, which rewires both ports.
  assign scan_out = 16'd0;

  // core reset
  logic core_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .rst_n     (core_rst_n)
  );

  // ring and settings
  logic [13:0]               staging_width;
  logic [13:0]               staging_height;
  logic [SET_COEFF_BITS-1:0] staging_coeff;
  logic                      commit_request;
  logic                      commit_acknowledge;
  logic                      status_request;
  logic                      status_acknowledge;
  logic [11:0]               status_word;

  ring_node #(
    .CAND_FILTERS (CAND_FILTERS)
  ) u_ring_node (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (scan_en),
    .ring_in            (ring_in),
    .ring_out           (ring_out),
    .staging_width      (staging_width),
    .staging_height     (staging_height),
    .staging_coeff      (staging_coeff),
    .commit_request     (commit_request),
    .status_acknowledge (status_acknowledge),
    .commit_acknowledge (commit_acknowledge),
    .status_request     (status_request),
    .status_word        (status_word)
  );

  logic                      luma_framing_event;
  logic                      chroma_framing_event;
  logic                      ctu_done;
  logic                      pending_valid;
  logic                      take_pending;
  logic                      take_set;
  logic [13:0]               set0_width;
  logic [13:0]               set0_height;
  logic [SET_COEFF_BITS-1:0] set0_coeff;
  logic [7:0]                set0_count;
  logic [13:0]               set1_width;
  logic [13:0]               set1_height;
  logic [SET_COEFF_BITS-1:0] set1_coeff;
  logic [7:0]                set1_count;

  core_settings #(
    .CAND_FILTERS (CAND_FILTERS)
  ) u_core_settings (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .staging_width        (staging_width),
    .staging_height       (staging_height),
    .staging_coeff        (staging_coeff),
    .commit_request       (commit_request),
    .status_acknowledge   (status_acknowledge),
    .commit_acknowledge   (commit_acknowledge),
    .status_request       (status_request),
    .status_word          (status_word),
    .luma_framing_event   (luma_framing_event),
    .chroma_framing_event (chroma_framing_event),
    .ctu_done             (ctu_done),
    .pending_valid        (pending_valid),
    .take_pending         (take_pending),
    .take_set             (take_set),
    .set0_width           (set0_width),
    .set0_height          (set0_height),
    .set0_coeff           (set0_coeff),
    .set0_count           (set0_count),
    .set1_width           (set1_width),
    .set1_height          (set1_height),
    .set1_coeff           (set1_coeff),
    .set1_count           (set1_count)
  );

  // luma store
  logic         stored_valid;
  logic         stored_half;
  logic         stored_set;
  logic [1:0]   stored_picture;
  logic [6:0]   stored_column;
  logic [6:0]   stored_row;
  logic [3:0]   stored_last_word;
  logic [4:0]   stored_last_row;
  logic         stored_boundary;
  logic         stored_first;
  logic         stored_last;
  logic         stored_release;
  logic [1:0]   read_enable;
  logic [31:0]  read_address;
  logic [4:0]   read_row_pair;
  logic         read_first_word;
  logic         read_left_edge;
  logic         read_edge_select;
  logic         read_capture;
  logic [199:0] window;

  luma_store u_luma_store (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .luma_data          (luma_data),
    .luma_first         (luma_first),
    .luma_picture       (luma_picture),
    .luma_valid         (luma_valid),
    .luma_ready         (luma_ready),
    .pending_valid      (pending_valid),
    .take_set           (take_set),
    .take_pending       (take_pending),
    .set0_width         (set0_width),
    .set0_height        (set0_height),
    .set1_width         (set1_width),
    .set1_height        (set1_height),
    .luma_framing_event (luma_framing_event),
    .stored_valid       (stored_valid),
    .stored_half        (stored_half),
    .stored_set         (stored_set),
    .stored_picture     (stored_picture),
    .stored_column      (stored_column),
    .stored_row         (stored_row),
    .stored_last_word   (stored_last_word),
    .stored_last_row    (stored_last_row),
    .stored_boundary    (stored_boundary),
    .stored_first       (stored_first),
    .stored_last        (stored_last),
    .stored_release     (stored_release),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_row_pair      (read_row_pair),
    .read_first_word    (read_first_word),
    .read_left_edge     (read_left_edge),
    .read_edge_select   (read_edge_select),
    .read_capture       (read_capture),
    .window             (window)
  );

  // chroma input
  logic        pair_valid;
  logic        pair_beat_start;
  logic        pair_first;
  logic [1:0]  pair_picture;
  logic [19:0] pair_source;
  logic [19:0] pair_alf;
  logic [21:0] pair_residual;
  logic        pair_take;

  chroma_unpack u_chroma_unpack (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .chroma_data     (chroma_data),
    .chroma_first    (chroma_first),
    .chroma_picture  (chroma_picture),
    .chroma_valid    (chroma_valid),
    .chroma_ready    (chroma_ready),
    .pair_valid      (pair_valid),
    .pair_beat_start (pair_beat_start),
    .pair_first      (pair_first),
    .pair_picture    (pair_picture),
    .pair_source     (pair_source),
    .pair_alf        (pair_alf),
    .pair_residual   (pair_residual),
    .pair_take       (pair_take)
  );

  // sequencer
  logic                       sample_valid;
  logic                       sample_odd;
  logic [1:0]                 tap_above_sel;
  logic [1:0]                 tap_below_sel;
  logic [1:0]                 tap_below2_sel;
  logic [9:0]                 chroma_source;
  logic [9:0]                 chroma_alf;
  logic [10:0]                chroma_residual;
  logic                       block_first;
  logic                       block_last;
  logic [CAND_FILTERS*28-1:0] block_coeff;
  logic                       record_pending;
  logic                       slot_free_cb;
  logic                       slot_free_cr;
  logic                       header_load;
  logic [63:0]                header_fields;

  ctu_seq #(
    .CAND_FILTERS (CAND_FILTERS)
  ) u_ctu_seq (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .pair_valid           (pair_valid),
    .pair_beat_start      (pair_beat_start),
    .pair_first           (pair_first),
    .pair_picture         (pair_picture),
    .pair_source          (pair_source),
    .pair_alf             (pair_alf),
    .pair_residual        (pair_residual),
    .pair_take            (pair_take),
    .stored_valid         (stored_valid),
    .stored_half          (stored_half),
    .stored_set           (stored_set),
    .stored_picture       (stored_picture),
    .stored_column        (stored_column),
    .stored_row           (stored_row),
    .stored_last_word     (stored_last_word),
    .stored_last_row      (stored_last_row),
    .stored_boundary      (stored_boundary),
    .stored_first         (stored_first),
    .stored_last          (stored_last),
    .stored_release       (stored_release),
    .read_enable          (read_enable),
    .read_address         (read_address),
    .read_row_pair        (read_row_pair),
    .read_first_word      (read_first_word),
    .read_left_edge       (read_left_edge),
    .read_edge_select     (read_edge_select),
    .read_capture         (read_capture),
    .set0_coeff           (set0_coeff),
    .set1_coeff           (set1_coeff),
    .set0_count           (set0_count),
    .set1_count           (set1_count),
    .chroma_framing_event (chroma_framing_event),
    .sample_valid         (sample_valid),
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
    .record_pending       (record_pending),
    .slot_free_cb         (slot_free_cb),
    .slot_free_cr         (slot_free_cr),
    .header_load          (header_load),
    .header_fields        (header_fields)
  );

  // datapath
  logic                       operand_valid;
  logic                       operand_first;
  logic                       operand_last;
  logic [76:0]                operand_differences;
  logic [10:0]                operand_residual;
  logic [9:0]                 operand_source;
  logic [9:0]                 operand_alf;
  logic [CAND_FILTERS*28-1:0] operand_coefficients;

  diamond_unit #(
    .CAND_FILTERS (CAND_FILTERS)
  ) u_diamond_unit (
    .clk                  (clk),
    .rst_n                (core_rst_n),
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

  logic                       record_valid;
  logic                       record_release;
  logic [36*32-1:0]           record_sum;
  logic [CAND_FILTERS*32-1:0] record_error;
  logic [2:0]                 record_best;

  corr_array u_corr_array (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .operand_valid       (operand_valid),
    .operand_first       (operand_first),
    .operand_last        (operand_last),
    .operand_differences (operand_differences),
    .operand_residual    (operand_residual),
    .record_valid        (record_valid),
    .record_sum          (record_sum)
  );

  // the filter-off error is the r*r sum, term 35
  cand_dist #(
    .CAND_FILTERS (CAND_FILTERS)
  ) u_cand_dist (
    .clk                  (clk),
    .rst_n                (core_rst_n),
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

  // statistics queue
  stats_queue #(
    .CAND_FILTERS (CAND_FILTERS)
  ) u_stats_queue (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .record_valid   (record_valid),
    .record_sum     (record_sum),
    .record_error   (record_error),
    .record_best    (record_best),
    .record_release (record_release),
    .header_load    (header_load),
    .header_fields  (header_fields),
    .slot_free_cb   (slot_free_cb),
    .slot_free_cr   (slot_free_cr),
    .ctu_done       (ctu_done),
    .stats_data     (stats_data),
    .stats_last     (stats_last),
    .stats_valid    (stats_valid),
    .stats_ready    (stats_ready)
  );

endmodule
