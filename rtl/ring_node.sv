// Register ring node with the staging registers and the ring side of the commit and status handshakes.
// Every byte is forwarded with one ring_clk cycle of delay and headers leave with their hop decremented.
// We decode frames from a raw copy of ring_in and only patch the forwarded byte, so the ring keeps working
// while the node is in reset. A frame is executed when its header arrives with hop 0.
module ring_node #(
  parameter int CAND_FILTERS = 4
) (
  input  logic                         ring_clk,
  input  logic                         ring_rst_n,
  input  logic                         scan_en,
  input  logic [7:0]                   ring_in,
  output logic [7:0]                   ring_out,

  output logic [13:0]                  staging_width,
  output logic [13:0]                  staging_height,
  output logic [2*CAND_FILTERS*28-1:0] staging_coeff,
  output logic                         commit_request,
  output logic                         status_acknowledge,

  input  logic                         commit_acknowledge,
  input  logic                         status_request,
  input  logic [11:0]                  status_word
);

  localparam logic [2:0] POSITION_IDLE  = 3'd7;
  localparam logic [6:0] ADDRESS_STATUS = 7'h00;
  localparam logic [6:0] ADDRESS_COMMIT = 7'h01;
  localparam logic [6:0] ADDRESS_WIDTH  = 7'h02;
  localparam logic [6:0] ADDRESS_HEIGHT = 7'h03;

  // Reset and crossings
  logic reset_n;
  logic commit_acknowledge_seen;
  logic status_request_seen;

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_pin_n (ring_rst_n),
    .rst_n     (reset_n)
  );

  sync_2ff u_sync_commit_acknowledge (
    .clk   (ring_clk),
    .rst_n (reset_n),
    .d     (commit_acknowledge),
    .q     (commit_acknowledge_seen)
  );

  sync_2ff u_sync_status_request (
    .clk   (ring_clk),
    .rst_n (reset_n),
    .d     (status_request),
    .q     (status_request_seen)
  );

  // Input capture
  logic [7:0] ring_byte;

  always_ff @(posedge ring_clk)
    ring_byte <= ring_in;

  // Frame position of the captured byte
  logic [2:0] frame_position;
  logic       frame_mine;
  logic       frame_write;
  logic [2:0] byte_position;
  logic       byte_mine;
  logic       byte_write;

  always_comb begin
    if (ring_byte[7]) begin
      byte_position = 3'd0;
      byte_mine     = reset_n && ring_byte[5:3] == 3'd0;
      byte_write    = ring_byte[6];
    end else begin
      byte_position = frame_position < 3'd4 ? frame_position + 3'd1 : POSITION_IDLE;
      byte_mine     = frame_mine;
      byte_write    = frame_write;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      frame_position <= POSITION_IDLE;
      frame_mine     <= 1'b0;
      frame_write    <= 1'b0;
    end else begin
      frame_position <= byte_position;
      frame_mine     <= byte_mine;
      frame_write    <= byte_write;
    end
  end

  // Register read
  logic        busy;
  logic        core_configured;
  logic        core_pending;
  logic [7:0]  core_ctu_count;
  logic        refused;
  logic        luma_framing_error;
  logic        chroma_framing_error;
  logic [15:0] register_value;

  assign busy = commit_request || commit_acknowledge_seen;

  always_comb begin
    logic [6:0] address;
    int         coeff_base;

    address        = ring_byte[6:0];
    coeff_base     = (int'(address[3]) * CAND_FILTERS + int'(address[2:1])) * 28;
    register_value = '0;
    if (address == ADDRESS_STATUS)
      register_value = {core_ctu_count, 2'b00, chroma_framing_error, luma_framing_error, refused, busy,
                        core_pending, core_configured};
    else if (address == ADDRESS_WIDTH)
      register_value = {2'b00, staging_width};
    else if (address == ADDRESS_HEIGHT)
      register_value = {2'b00, staging_height};
    else if (address[6:4] == 3'b001 && int'(address[2:1]) < CAND_FILTERS) begin
      if (address[0])
        register_value = {4'h0, staging_coeff[coeff_base+16 +: 12]};
      else
        register_value = staging_coeff[coeff_base +: 16];
    end
  end

  // Frame fields
  logic [6:0]  frame_address;
  logic [6:0]  data_low;
  logic [6:0]  data_middle;
  logic [15:7] read_value;
  logic        write_allowed;
  logic        write_granted;

  assign write_allowed = !(busy && (frame_address == ADDRESS_COMMIT || frame_address == ADDRESS_WIDTH ||
                                    frame_address == ADDRESS_HEIGHT || frame_address[6:4] == 3'b001));

  always_ff @(posedge ring_clk) begin
    if (byte_position == 3'd1) begin
      frame_address <= ring_byte[6:0];
      read_value    <= register_value[15:7];
    end
    if (byte_position == 3'd2)
      data_low <= ring_byte[6:0];
    if (byte_position == 3'd3) begin
      data_middle   <= ring_byte[6:0];
      write_granted <= write_allowed;
    end
  end

  // Forwarding register
  // It has no reset, and a header is patched from its own bits alone, so the hop count still
  // decrements while the node is in reset.
  logic [7:0] forward_byte;

  always_comb begin
    forward_byte = ring_in;
    if (ring_in[7])
      forward_byte[5:3] = ring_in[5:3] - 3'd1;
    else if (byte_mine && !byte_write) begin
      if (byte_position == 3'd1)
        forward_byte = {1'b0, register_value[6:0]};
      else if (byte_position == 3'd2)
        forward_byte = {1'b0, read_value[13:7]};
      else if (byte_position == 3'd3)
        forward_byte = {2'b01, 4'b0000, read_value[15:14]};
    end else if (byte_mine && byte_position == 3'd3 && write_allowed)
      forward_byte[6] = 1'b1;
  end

  always_ff @(posedge ring_clk)
    ring_out <= forward_byte;

  // Write execution
  logic        write_execute;
  logic        write_accepted;
  logic [15:0] write_data;
  logic [5:3]  status_clear;

  assign write_execute  = byte_mine && byte_write && byte_position == 3'd4;
  assign write_accepted = write_execute && write_granted;
  assign write_data     = {ring_byte[1:0], data_middle, data_low};
  assign status_clear   = write_accepted && frame_address == ADDRESS_STATUS ? write_data[5:3] : 3'b000;

  // Commit handshake
  always_ff @(posedge ring_clk) begin
    if (!reset_n)
      commit_request <= 1'b0;
    else if (commit_acknowledge_seen)
      commit_request <= 1'b0;
    else if (write_accepted && frame_address == ADDRESS_COMMIT && write_data[0])
      commit_request <= 1'b1;
  end

  // Status handshake and sticky bits
  logic status_capture;

  assign status_capture = status_request_seen && !status_acknowledge;

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      status_acknowledge   <= 1'b0;
      core_configured      <= 1'b0;
      core_pending         <= 1'b0;
      core_ctu_count       <= '0;
      refused              <= 1'b0;
      luma_framing_error   <= 1'b0;
      chroma_framing_error <= 1'b0;
    end else begin
      if (status_capture) begin
        status_acknowledge <= 1'b1;
        core_configured    <= status_word[0];
        core_pending       <= status_word[1];
        core_ctu_count     <= status_word[11:4];
      end else if (!status_request_seen)
        status_acknowledge <= 1'b0;

      refused              <= (refused && !status_clear[3]) || (write_execute && !write_granted);
      luma_framing_error   <= (luma_framing_error && !status_clear[4]) || (status_capture && status_word[2]);
      chroma_framing_error <= (chroma_framing_error && !status_clear[5]) || (status_capture && status_word[3]);
    end
  end

  // Staging registers
  // Under reset they clear only once commit_request has been low for a cycle, because the core may
  // still copy them for up to three core cycles after the request falls.
  logic staging_clear;
  logic staging_load;
  logic staging_clk;

  assign staging_clear = !reset_n && !commit_request;
  assign staging_load  = write_accepted && (frame_address == ADDRESS_WIDTH || frame_address == ADDRESS_HEIGHT ||
                                            (frame_address[6:4] == 3'b001 &&
                                             int'(frame_address[2:1]) < CAND_FILTERS));

  clock_gate u_gate_staging (
    .clk         (ring_clk),
    .enable      (staging_clear || staging_load),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (staging_clear) begin
      staging_width  <= '0;
      staging_height <= '0;
      staging_coeff  <= '0;
    end else if (staging_load) begin
      if (frame_address == ADDRESS_WIDTH)
        staging_width <= write_data[13:0];
      if (frame_address == ADDRESS_HEIGHT)
        staging_height <= write_data[13:0];
      for (int component = 0; component < 2; component++) begin
        for (int candidate = 0; candidate < CAND_FILTERS; candidate++) begin
          if (frame_address[6:4] == 3'b001 && int'(frame_address[3]) == component &&
              int'(frame_address[2:1]) == candidate) begin
            if (frame_address[0])
              staging_coeff[(component*CAND_FILTERS+candidate)*28+16 +: 12] <= write_data[11:0];
            else
              staging_coeff[(component*CAND_FILTERS+candidate)*28 +: 16] <= write_data;
          end
        end
      end
    end
  end

`ifndef SYNTHESIS
  // Invariants
  staging_held_while_busy: assert property (@(posedge ring_clk) disable iff (!reset_n)
    busy |-> !staging_load);
  commit_only_when_idle: assert property (@(posedge ring_clk) disable iff (!reset_n)
    $rose(commit_request) |-> $past(!commit_acknowledge_seen));
  luma_set_wins: assert property (@(posedge ring_clk) disable iff (!reset_n)
    status_capture && status_word[2] |=> luma_framing_error);
  chroma_set_wins: assert property (@(posedge ring_clk) disable iff (!reset_n)
    status_capture && status_word[3] |=> chroma_framing_error);
  refused_set_wins: assert property (@(posedge ring_clk) disable iff (!reset_n)
    write_execute && !write_granted |=> refused);
  staging_stable_while_busy: assert property (@(posedge ring_clk) disable iff (!reset_n)
    busy && $past(busy) |-> $stable({staging_width, staging_height, staging_coeff}));
`endif

endmodule
