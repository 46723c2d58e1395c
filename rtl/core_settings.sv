// Core side of the settings: the pending register filled by a commit, the two sets that picture starts
// take it into, named by the luma side, and the status word returned to the ring. Staging and status
// data cross between the clocks without synchronizers, because each handshake holds its bus still while
// the other side samples it.
module core_settings #(
  parameter int CAND_FILTERS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [13:0]                  staging_width,
  input  logic [13:0]                  staging_height,
  input  logic [2*CAND_FILTERS*28-1:0] staging_coeff,
  input  logic                         commit_request,
  input  logic                         status_acknowledge,
  output logic                         commit_acknowledge,
  output logic                         status_request,
  output logic [11:0]                  status_word,

  input  logic                         luma_framing_event,
  input  logic                         chroma_framing_event,
  input  logic                         ctu_done,

  output logic                         pending_valid,
  input  logic                         take_pending,
  input  logic                         take_set,
  output logic [13:0]                  set0_width,
  output logic [13:0]                  set0_height,
  output logic [2*CAND_FILTERS*28-1:0] set0_coeff,
  output logic [7:0]                   set0_count,
  output logic [13:0]                  set1_width,
  output logic [13:0]                  set1_height,
  output logic [2*CAND_FILTERS*28-1:0] set1_coeff,
  output logic [7:0]                   set1_count
);

  // Crossings from the ring
  logic commit_request_seen;
  logic status_acknowledge_seen;

  sync_2ff u_sync_commit_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_request),
    .q     (commit_request_seen)
  );

  sync_2ff u_sync_status_acknowledge (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_acknowledge),
    .q     (status_acknowledge_seen)
  );

  // Commit handshake
  logic       take_commit;
  logic       configured;
  logic [7:0] commit_count;

  assign take_commit = commit_request_seen && !commit_acknowledge && !pending_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_acknowledge <= 1'b0;
      pending_valid      <= 1'b0;
      configured         <= 1'b0;
      commit_count       <= '0;
    end else begin
      if (take_commit)
        commit_acknowledge <= 1'b1;
      else if (!commit_request_seen)
        commit_acknowledge <= 1'b0;

      if (take_commit) begin
        pending_valid <= 1'b1;
        configured    <= 1'b1;
        commit_count  <= commit_count + 8'd1;
      end else if (take_pending)
        pending_valid <= 1'b0;
    end
  end

  // Pending register
  logic                         pending_clk;
  logic [13:0]                  pending_width;
  logic [13:0]                  pending_height;
  logic [2*CAND_FILTERS*28-1:0] pending_coeff;
  logic [7:0]                   pending_count;

  clock_gate u_gate_pending (
    .clk         (clk),
    .enable      (take_commit),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_width  <= staging_width;
    pending_height <= staging_height;
    pending_coeff  <= staging_coeff;
    pending_count  <= commit_count + 8'd1;
  end

  // Settings sets
  logic set0_clk;
  logic set1_clk;

  clock_gate u_gate_set0 (
    .clk         (clk),
    .enable      (take_pending && !take_set),
    .test_enable (scan_en),
    .gated_clk   (set0_clk)
  );

  clock_gate u_gate_set1 (
    .clk         (clk),
    .enable      (take_pending && take_set),
    .test_enable (scan_en),
    .gated_clk   (set1_clk)
  );

  always_ff @(posedge set0_clk) begin
    set0_width  <= pending_width;
    set0_height <= pending_height;
    set0_coeff  <= pending_coeff;
    set0_count  <= pending_count;
  end

  always_ff @(posedge set1_clk) begin
    set1_width  <= pending_width;
    set1_height <= pending_height;
    set1_coeff  <= pending_coeff;
    set1_count  <= pending_count;
  end

  // Status handshake
  // After a core reset we wait 64 cycles before loading the status word. The reset may have cut a
  // request short, and the ring can still act on it for up to three ring cycles, so the word must
  // not change during that time.
  logic [5:0] quiet_count;
  logic       luma_event_seen;
  logic       chroma_event_seen;
  logic [7:0] ctu_count;
  logic       load_status;

  assign load_status = &quiet_count && !status_request && !status_acknowledge_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count       <= '0;
      status_request    <= 1'b0;
      luma_event_seen   <= 1'b0;
      chroma_event_seen <= 1'b0;
      ctu_count         <= '0;
    end else begin
      if (!(&quiet_count))
        quiet_count <= quiet_count + 6'd1;

      if (load_status)
        status_request <= 1'b1;
      else if (status_acknowledge_seen)
        status_request <= 1'b0;

      luma_event_seen   <= !load_status && (luma_event_seen || luma_framing_event);
      chroma_event_seen <= !load_status && (chroma_event_seen || chroma_framing_event);

      if (ctu_done)
        ctu_count <= ctu_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_status)
      status_word <= {ctu_count, chroma_event_seen || chroma_framing_event,
                      luma_event_seen || luma_framing_event, pending_valid, configured};
  end

`ifndef SYNTHESIS
  // Invariants
  take_only_pending: assert property (@(posedge clk) disable iff (!rst_n)
    take_pending |-> pending_valid);
  status_word_held: assert property (@(posedge clk) disable iff (!rst_n)
    status_request && $past(status_request) |-> $stable(status_word));
`endif

endmodule
