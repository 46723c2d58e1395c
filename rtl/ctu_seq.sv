// CTU sequencer. We match each chroma CTU against the oldest stored luma CTU, then walk its Cb and
// Cr blocks one sample pair every four cycles: one read of the four banks (stage L0), the window
// load (L1), and the two samples handed to the diamond unit two cycles apart. A block's last pair
// waits until the previous record has left the snapshot registers and the queue has a free slot.
module ctu_seq #(
  parameter int CAND_FILTERS = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,

  // chroma pairs
  input  logic                           pair_valid,
  input  logic                           pair_beat_start,
  input  logic                           pair_first,
  input  logic [1:0]                     pair_picture,
  input  logic [19:0]                    pair_source,
  input  logic [19:0]                    pair_alf,
  input  logic [21:0]                    pair_residual,
  output logic                           pair_take,

  // oldest stored CTU
  input  logic                           stored_valid,
  input  logic                           stored_half,
  input  logic                           stored_set,
  input  logic [1:0]                     stored_picture,
  input  logic [6:0]                     stored_column,
  input  logic [6:0]                     stored_row,
  input  logic [3:0]                     stored_last_word,
  input  logic [4:0]                     stored_last_row,
  input  logic                           stored_boundary,
  input  logic                           stored_first,
  input  logic                           stored_last,
  output logic                           stored_release,

  // window read, stage L0
  output logic [1:0]                     read_enable,
  output logic [31:0]                    read_address,
  output logic [4:0]                     read_row_pair,
  output logic                           read_first_word,
  output logic                           read_left_edge,
  output logic                           read_edge_select,
  output logic                           read_capture,

  // settings
  input  logic [2*CAND_FILTERS*28-1:0]   set0_coeff,
  input  logic [2*CAND_FILTERS*28-1:0]   set1_coeff,
  input  logic [7:0]                     set0_count,
  input  logic [7:0]                     set1_count,
  output logic                           chroma_framing_event,

  // diamond unit
  output logic                           sample_valid,
  output logic                           sample_odd,
  output logic [1:0]                     tap_above_sel,
  output logic [1:0]                     tap_below_sel,
  output logic [1:0]                     tap_below2_sel,
  output logic [9:0]                     chroma_source,
  output logic [9:0]                     chroma_alf,
  output logic [10:0]                    chroma_residual,
  output logic                           block_first,
  output logic                           block_last,
  output logic [CAND_FILTERS*28-1:0]     block_coeff,

  // records
  input  logic                           record_pending,
  input  logic                           slot_free_cb,
  input  logic                           slot_free_cr,
  output logic                           header_load,
  output logic [63:0]                    header_fields
);

  localparam int BLOCK_COEFF_BITS = CAND_FILTERS * 28;

  typedef enum logic [1:0] {
    CHROMA_DROP,
    CHROMA_START,
    CHROMA_RUN
  } chroma_state_t;

  chroma_state_t state;
  logic          component;
  logic [4:0]    row_pair;
  logic [3:0]    word;
  logic [1:0]    issue_gap;
  logic [2:0]    last_hold;
  logic          ctu_framing;
  logic          previous_last;
  logic          edge_select;

  // matching at a CTU start
  logic [1:0] picture_step;
  logic       at_start;
  logic       begin_ctu;
  logic       discard;
  logic       drop_beat;
  logic       drop_take;

  assign picture_step = stored_picture - pair_picture;
  assign at_start     = state == CHROMA_START && pair_valid;

  always_comb begin
    begin_ctu = 1'b0;
    discard   = 1'b0;
    drop_beat = 1'b0;
    if (at_start) begin
      if (pair_first) begin
        if (stored_valid) begin
          if (stored_first && picture_step == 2'd0)
            begin_ctu = 1'b1;
          else if (stored_first && picture_step == 2'd1)
            drop_beat = 1'b1;
          else
            discard = 1'b1;
        end
      end else if (previous_last) begin
        drop_beat = 1'b1;
      end else if (stored_valid) begin
        if (stored_first)
          drop_beat = 1'b1;
        else
          begin_ctu = 1'b1;
      end
    end
  end

  assign drop_take = drop_beat || (state == CHROMA_DROP && pair_valid && !(pair_beat_start && pair_first));

  // pair issue
  logic last_pair;
  logic last_clear;
  logic issue;
  logic block_start;
  logic ctu_end;
  logic middle_first;

  assign last_pair    = word == stored_last_word && row_pair == stored_last_row;
  assign last_clear   = !record_pending && last_hold == 3'd0 && (component ? slot_free_cr : slot_free_cb);
  assign issue        = state == CHROMA_RUN && pair_valid && issue_gap == 2'd3 && (!last_pair || last_clear);
  assign block_start  = row_pair == 5'd0 && word == 4'd0;
  assign ctu_end      = issue && last_pair && component;
  assign middle_first = issue && pair_beat_start && pair_first && !(block_start && !component);

  assign pair_take      = drop_take || issue;
  assign stored_release = discard || ctu_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state                <= CHROMA_DROP;
      component            <= 1'b0;
      row_pair             <= 5'd0;
      word                 <= 4'd0;
      issue_gap            <= 2'd3;
      last_hold            <= 3'd0;
      ctu_framing          <= 1'b0;
      previous_last        <= 1'b1;
      edge_select          <= 1'b0;
      chroma_framing_event <= 1'b0;
    end else begin
      chroma_framing_event <= discard || drop_beat || middle_first;

      // one pair every four cycles
      if (issue)
        issue_gap <= 2'd0;
      else if (issue_gap != 2'd3)
        issue_gap <= issue_gap + 2'd1;

      // record_pending covers the end mark only from the operand register on, so we hold off the
      // next last pair ourselves until then
      if (issue && last_pair)
        last_hold <= 3'd7;
      else if (last_hold != 3'd0)
        last_hold <= last_hold - 3'd1;

      if (middle_first)
        ctu_framing <= 1'b1;

      case (state)
        CHROMA_DROP: begin
          if (pair_valid && pair_beat_start && pair_first)
            state <= CHROMA_START;
        end

        CHROMA_START: begin
          if (begin_ctu) begin
            state       <= CHROMA_RUN;
            component   <= 1'b0;
            row_pair    <= 5'd0;
            word        <= 4'd0;
            ctu_framing <= 1'b0;
          end else if (drop_beat) begin
            state <= CHROMA_DROP;
          end
        end

        CHROMA_RUN: begin
          if (issue) begin
            if (word == stored_last_word) begin
              word <= 4'd0;
              if (row_pair == stored_last_row) begin
                row_pair  <= 5'd0;
                component <= !component;
              end else begin
                row_pair <= row_pair + 5'd1;
              end
            end else begin
              word <= word + 4'd1;
            end
          end
          if (ctu_end) begin
            if (ctu_framing)
              state <= CHROMA_DROP;
            else
              state <= CHROMA_START;
            previous_last <= stored_last;
            edge_select   <= !edge_select;
          end
        end

        default: begin
          state <= CHROMA_DROP;
        end
      endcase
    end
  end

  // stage L0: bank addresses of luma rows 2y-1 to 2y+2, tap selects
  logic [3:0] quad;
  logic [1:0] above_select;
  logic [1:0] below_select;
  logic [1:0] below2_select;
  logic       boundary_row29;
  logic       boundary_row30;

  assign quad           = row_pair[4:1];
  assign boundary_row29 = stored_boundary && row_pair == 5'd29;
  assign boundary_row30 = stored_boundary && row_pair == 5'd30;

  always_comb begin
    above_select  = (row_pair == 5'd0 || boundary_row30) ? 2'd1 : 2'd0;
    below_select  = boundary_row30 ? 2'd1 : 2'd2;
    below2_select = 2'd3;
    if (boundary_row30)
      below2_select = 2'd1;
    else if (boundary_row29 || row_pair == stored_last_row)
      below2_select = 2'd2;
  end

  logic                  l0_valid;
  logic [19:0]           l0_source;
  logic [19:0]           l0_alf;
  logic [21:0]           l0_residual;
  logic                  l0_first;
  logic                  l0_last;
  logic [1:0]            l0_above;
  logic [1:0]            l0_below;
  logic [1:0]            l0_below2;
  logic                  l0_component;
  logic                  l0_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable  <= 2'b00;
      read_capture <= 1'b0;
      l0_valid     <= 1'b0;
    end else begin
      read_enable  <= {issue && stored_half, issue && !stored_half};
      read_capture <= issue && !component && stored_last_word == 4'd15 && word == 4'd15;
      l0_valid     <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_address[7:0]   <= {row_pair[0] ? quad + 4'd1 : quad, word};
      read_address[15:8]  <= {quad, word};
      read_address[23:16] <= {quad, word};
      read_address[31:24] <= {row_pair[0] ? quad : quad - 4'd1, word};
      read_row_pair       <= row_pair;
      read_first_word     <= word == 4'd0;
      read_left_edge      <= stored_column == 7'd0;
      read_edge_select    <= edge_select;
      l0_source           <= pair_source;
      l0_alf              <= pair_alf;
      l0_residual         <= pair_residual;
      l0_first            <= block_start;
      l0_last             <= last_pair;
      l0_above            <= above_select;
      l0_below            <= below_select;
      l0_below2           <= below2_select;
      l0_component        <= component;
      l0_set              <= stored_set;
    end
  end

  // header, taken at the issue because the set may be reloaded once the half is released
  always_ff @(posedge clk) begin
    if (issue && last_pair)
      header_fields <= {24'd0, stored_set ? set1_count : set0_count, stored_picture, stored_column,
                        stored_row, component, 3'd0, stored_first, stored_last, 1'b0, ctu_framing, 8'd0};
  end

  // stage L1, alongside the window load
  logic                  l1_valid;
  logic [19:0]           l1_source;
  logic [19:0]           l1_alf;
  logic [21:0]           l1_residual;
  logic                  l1_first;
  logic                  l1_last;
  logic [1:0]            l1_above;
  logic [1:0]            l1_below;
  logic [1:0]            l1_below2;
  logic                  l1_component;
  logic                  l1_set;

  always_ff @(posedge clk) begin
    if (!rst_n)
      l1_valid <= 1'b0;
    else
      l1_valid <= l0_valid;
  end

  always_ff @(posedge clk) begin
    if (l0_valid) begin
      l1_source    <= l0_source;
      l1_alf       <= l0_alf;
      l1_residual  <= l0_residual;
      l1_first     <= l0_first;
      l1_last      <= l0_last;
      l1_above     <= l0_above;
      l1_below     <= l0_below;
      l1_below2    <= l0_below2;
      l1_component <= l0_component;
      l1_set       <= l0_set;
    end
  end

  // samples to the diamond unit, the odd one two cycles after the even one
  logic                          odd_wait;
  logic                          odd_due;
  logic [2*BLOCK_COEFF_BITS-1:0] coeff_set;

  assign coeff_set = l1_set ? set1_coeff : set0_coeff;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      odd_wait     <= 1'b0;
      odd_due      <= 1'b0;
      block_first  <= 1'b0;
      block_last   <= 1'b0;
      header_load  <= 1'b0;
    end else begin
      sample_valid <= l1_valid || odd_due;
      odd_wait     <= l1_valid;
      odd_due      <= odd_wait;
      block_first  <= l1_valid && l1_first;
      block_last   <= odd_due && l1_last;
      header_load  <= odd_due && l1_last;
    end
  end

  always_ff @(posedge clk) begin
    if (l1_valid || odd_due) begin
      sample_odd      <= odd_due;
      tap_above_sel   <= l1_above;
      tap_below_sel   <= l1_below;
      tap_below2_sel  <= l1_below2;
      chroma_source   <= odd_due ? l1_source[19:10] : l1_source[9:0];
      chroma_alf      <= odd_due ? l1_alf[19:10] : l1_alf[9:0];
      chroma_residual <= odd_due ? l1_residual[21:11] : l1_residual[10:0];
    end
    if (l1_valid && l1_first)
      block_coeff <= coeff_set[l1_component*BLOCK_COEFF_BITS +: BLOCK_COEFF_BITS];
  end

`ifndef SYNTHESIS
  last_only_when_record_clear: assert property (@(posedge clk) disable iff (!rst_n)
    !(issue && last_pair) || (!record_pending && last_hold == 3'd0));
  last_only_with_free_slot: assert property (@(posedge clk) disable iff (!rst_n)
    !(issue && last_pair) || (component ? slot_free_cr : slot_free_cb));
  samples_two_cycles_apart: assert property (@(posedge clk) disable iff (!rst_n)
    !(sample_valid && $past(sample_valid)));
  issue_only_on_stored_ctu: assert property (@(posedge clk) disable iff (!rst_n)
    !issue || stored_valid);
  begin_only_on_stored_ctu: assert property (@(posedge clk) disable iff (!rst_n)
    !begin_ctu || stored_valid);
  take_only_when_valid: assert property (@(posedge clk) disable iff (!rst_n)
    !pair_take || pair_valid);
  header_with_last_sample: assert property (@(posedge clk) disable iff (!rst_n)
    !header_load || (sample_valid && sample_odd && block_last));
  no_overlapping_pairs: assert property (@(posedge clk) disable iff (!rst_n)
    !l1_valid || (!odd_wait && !odd_due));
`endif

endmodule
