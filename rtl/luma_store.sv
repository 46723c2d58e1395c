// Luma alignment store. We frame the luma beats against the picture size of the settings set taken
// at the picture start and write each CTU into the free one of two halves, each half four row-phase
// banks (bank = row mod 4, address = (row/4)*16 + column/4). The chroma side reads one word from every
// bank of a half at once, and we rotate the four rows into window order and fill window column 0
// from the previous word, from the left neighbour's column 63 or from column 0 at the picture edge.
module luma_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // luma port
  input  logic [39:0]  luma_data,
  input  logic         luma_first,
  input  logic [1:0]   luma_picture,
  input  logic         luma_valid,
  output logic         luma_ready,

  // settings
  input  logic         pending_valid,
  output logic         take_pending,
  output logic         take_set,
  input  logic [13:0]  set0_width,
  input  logic [13:0]  set0_height,
  input  logic [13:0]  set1_width,
  input  logic [13:0]  set1_height,
  output logic         luma_framing_event,

  // oldest stored CTU
  output logic         stored_valid,
  output logic         stored_half,
  output logic         stored_set,
  output logic [1:0]   stored_picture,
  output logic [6:0]   stored_column,
  output logic [6:0]   stored_row,
  output logic [3:0]   stored_last_word,
  output logic [4:0]   stored_last_row,
  output logic         stored_boundary,
  output logic         stored_first,
  output logic         stored_last,
  input  logic         stored_release,

  // window read, stage L0
  input  logic [1:0]   read_enable,
  input  logic [31:0]  read_address,
  input  logic [4:0]   read_row_pair,
  input  logic         read_first_word,
  input  logic         read_left_edge,
  input  logic         read_edge_select,
  input  logic         read_capture,

  output logic [199:0] window
);

  typedef enum logic [2:0] {
    LUMA_DROP,
    LUMA_EXPECT,
    LUMA_START,
    LUMA_TAKE,
    LUMA_LOAD,
    LUMA_RUN
  } luma_state_t;

  // input buffer
  logic [42:0] head;
  logic        head_valid;
  logic        head_take;
  logic        head_first;

  beat_buffer #(
    .WIDTH (43)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   ({luma_picture, luma_first, luma_data}),
    .in_valid  (luma_valid),
    .in_ready  (luma_ready),
    .out_data  (head),
    .out_valid (head_valid),
    .out_take  (head_take)
  );

  assign head_first = head[40];

  // framing state
  luma_state_t state;
  logic        current_set;
  logic [1:0]  current_picture;
  logic [13:0] picture_width;
  logic [13:0] remaining_width;
  logic [13:0] remaining_height;
  logic [6:0]  ctu_column;
  logic [6:0]  ctu_row;
  logic [5:0]  line;
  logic [3:0]  word;
  logic        ctu_claimed;
  logic        first_ctu;

  // halves
  logic [1:0]  half_full;
  logic [1:0]  half_draining;
  logic        write_half;
  logic        read_half;
  logic        descriptor_set [2];
  logic [1:0]  descriptor_picture [2];
  logic [6:0]  descriptor_column [2];
  logic [6:0]  descriptor_row [2];
  logic [3:0]  descriptor_last_word [2];
  logic [4:0]  descriptor_last_row [2];
  logic        descriptor_boundary [2];
  logic        descriptor_first [2];
  logic        descriptor_last [2];

  // CTU geometry
  logic [3:0]  last_word;
  logic [5:0]  last_line;
  logic        final_column;
  logic        final_row;
  logic [13:0] selected_width;
  logic [13:0] selected_height;

  assign last_word    = (|remaining_width[13:6]) ? 4'd15 : remaining_width[5:2] - 4'd1;
  assign last_line    = (|remaining_height[13:6]) ? 6'd63 : remaining_height[5:0] - 6'd1;
  assign final_column = remaining_width <= 14'd64;
  assign final_row    = remaining_height <= 14'd64;

  assign selected_width  = current_set ? set1_width : set0_width;
  assign selected_height = current_set ? set1_height : set0_height;

  // decisions on the head beat
  logic half_busy;
  logic [1:0] half_held;
  logic [1:0] set_held;
  logic free_set;
  logic picture_opening;
  logic start_picture;
  logic early_first;
  logic accept;
  logic drop;
  logic missing_first;
  logic ctu_complete;

  assign half_busy       = half_full[write_half] || half_draining[write_half];

  // A picture takes whichever set no stored or draining CTU holds, because a discarded CTU leaves its set
  // unused. With the write half free at most one CTU is held, so one set is always free then.
  assign half_held       = half_full | half_draining;
  assign set_held[0]     = (half_held[0] && !descriptor_set[0]) || (half_held[1] && !descriptor_set[1]);
  assign set_held[1]     = (half_held[0] && descriptor_set[0]) || (half_held[1] && descriptor_set[1]);
  assign free_set        = set_held[0];
  assign picture_opening = first_ctu && !ctu_claimed;

  assign start_picture = state == LUMA_START && head_valid && pending_valid && !half_busy;
  assign early_first   = state == LUMA_RUN && head_valid && head_first && !picture_opening;
  assign accept        = state == LUMA_RUN && head_valid && !early_first && (ctu_claimed || !half_busy);
  assign missing_first = state == LUMA_EXPECT && head_valid && !head_first;
  assign drop          = missing_first || (state == LUMA_DROP && head_valid && !head_first);
  assign ctu_complete  = accept && word == last_word && line == last_line;

  assign head_take = accept || drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state              <= LUMA_DROP;
      take_pending       <= 1'b0;
      luma_framing_event <= 1'b0;
      ctu_claimed        <= 1'b0;
      first_ctu          <= 1'b0;
      line               <= 6'd0;
      word               <= 4'd0;
    end else begin
      take_pending       <= start_picture;
      luma_framing_event <= early_first || missing_first;

      case (state)
        LUMA_DROP, LUMA_EXPECT: begin
          if (head_valid && head_first)
            state <= LUMA_START;
          else if (missing_first)
            state <= LUMA_DROP;
        end

        LUMA_START: begin
          if (start_picture)
            state <= LUMA_TAKE;
        end

        // the set registers change on the edge that samples take_pending
        LUMA_TAKE: begin
          state <= LUMA_LOAD;
        end

        LUMA_LOAD: begin
          state       <= LUMA_RUN;
          first_ctu   <= 1'b1;
          ctu_claimed <= 1'b0;
          line        <= 6'd0;
          word        <= 4'd0;
        end

        LUMA_RUN: begin
          if (early_first) begin
            state       <= LUMA_START;
            ctu_claimed <= 1'b0;
            line        <= 6'd0;
            word        <= 4'd0;
          end else if (accept) begin
            ctu_claimed <= !ctu_complete;
            if (word == last_word) begin
              word <= 4'd0;
              line <= ctu_complete ? 6'd0 : line + 6'd1;
            end else begin
              word <= word + 4'd1;
            end
            if (ctu_complete) begin
              first_ctu <= 1'b0;
              if (final_column && final_row)
                state <= LUMA_EXPECT;
            end
          end
        end

        default: begin
          state <= LUMA_DROP;
        end
      endcase
    end
  end

  // picture geometry, set and picture number
  assign take_set = current_set;

  always_ff @(posedge clk) begin
    if (start_picture) begin
      current_set     <= free_set;
      current_picture <= head[42:41];
    end

    if (state == LUMA_LOAD) begin
      picture_width    <= selected_width;
      remaining_width  <= selected_width;
      remaining_height <= selected_height;
      ctu_column       <= 7'd0;
      ctu_row          <= 7'd0;
    end else if (ctu_complete) begin
      if (final_column) begin
        remaining_width  <= picture_width;
        remaining_height <= remaining_height - 14'd64;
        ctu_column       <= 7'd0;
        ctu_row          <= ctu_row + 7'd1;
      end else begin
        remaining_width <= remaining_width - 14'd64;
        ctu_column      <= ctu_column + 7'd1;
      end
    end
  end

  // A released half stays closed to writes for one more cycle, so the first write of the next CTU
  // never meets the window load of the last read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_full     <= 2'b00;
      half_draining <= 2'b00;
      write_half    <= 1'b0;
      read_half     <= 1'b0;
    end else begin
      half_draining <= 2'b00;
      if (ctu_complete) begin
        half_full[write_half] <= 1'b1;
        write_half            <= !write_half;
      end
      if (stored_release) begin
        half_full[read_half]     <= 1'b0;
        half_draining[read_half] <= 1'b1;
        read_half                <= !read_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ctu_complete) begin
      descriptor_set[write_half]       <= current_set;
      descriptor_picture[write_half]   <= current_picture;
      descriptor_column[write_half]    <= ctu_column;
      descriptor_row[write_half]       <= ctu_row;
      descriptor_last_word[write_half] <= last_word;
      descriptor_last_row[write_half]  <= last_line[5:1];
      descriptor_boundary[write_half]  <= last_line == 6'd63;
      descriptor_first[write_half]     <= first_ctu;
      descriptor_last[write_half]      <= final_column && final_row;
    end
  end

  assign stored_valid     = half_full[read_half];
  assign stored_half      = read_half;
  assign stored_set       = descriptor_set[read_half];
  assign stored_picture   = descriptor_picture[read_half];
  assign stored_column    = descriptor_column[read_half];
  assign stored_row       = descriptor_row[read_half];
  assign stored_last_word = descriptor_last_word[read_half];
  assign stored_last_row  = descriptor_last_row[read_half];
  assign stored_boundary  = descriptor_boundary[read_half];
  assign stored_first     = descriptor_first[read_half];
  assign stored_last      = descriptor_last[read_half];

  // stage W
  logic [3:0]  write_enable [2];
  logic [7:0]  write_address;
  logic [39:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable[0] <= 4'd0;
      write_enable[1] <= 4'd0;
    end else begin
      for (int half = 0; half < 2; half++)
        for (int phase = 0; phase < 4; phase++)
          write_enable[half][phase] <= accept && write_half == half[0] && line[1:0] == phase[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_address <= {line[5:2], word};
      write_data    <= head[39:0];
    end
  end

  // banks
  logic        bank_enable [2][4];
  logic [7:0]  bank_address [2][4];
  logic [63:0] bank_read_data [2][4];
  logic [63:0] bank_write_data;

  assign bank_write_data = {24'd0, write_data};

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int phase = 0; phase < 4; phase++) begin
        bank_enable[half][phase]  = read_enable[half] || write_enable[half][phase];
        bank_address[half][phase] = read_enable[half] ? read_address[phase*8 +: 8] : write_address;
      end
    end
  end

  sram_256x64 u_bank_h0_p0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[0][0]),
    .write      (write_enable[0][0]),
    .address    (bank_address[0][0]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[0][0])
  );

  sram_256x64 u_bank_h0_p1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[0][1]),
    .write      (write_enable[0][1]),
    .address    (bank_address[0][1]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[0][1])
  );

  sram_256x64 u_bank_h0_p2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[0][2]),
    .write      (write_enable[0][2]),
    .address    (bank_address[0][2]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[0][2])
  );

  sram_256x64 u_bank_h0_p3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[0][3]),
    .write      (write_enable[0][3]),
    .address    (bank_address[0][3]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[0][3])
  );

  sram_256x64 u_bank_h1_p0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[1][0]),
    .write      (write_enable[1][0]),
    .address    (bank_address[1][0]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[1][0])
  );

  sram_256x64 u_bank_h1_p1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[1][1]),
    .write      (write_enable[1][1]),
    .address    (bank_address[1][1]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[1][1])
  );

  sram_256x64 u_bank_h1_p2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[1][2]),
    .write      (write_enable[1][2]),
    .address    (bank_address[1][2]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[1][2])
  );

  sram_256x64 u_bank_h1_p3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[1][3]),
    .write      (write_enable[1][3]),
    .address    (bank_address[1][3]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[1][3])
  );

  // edge columns
  logic [639:0] edge_column_data [2];
  logic [639:0] serving_column;
  logic         capture_valid;
  logic         capture_select;
  logic [4:0]   capture_pair;

  edge_column u_edge_column0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .capture      (capture_valid && !capture_select),
    .capture_pair (capture_pair),
    .capture_even (window[90 +: 10]),
    .capture_odd  (window[140 +: 10]),
    .column       (edge_column_data[0])
  );

  edge_column u_edge_column1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .capture      (capture_valid && capture_select),
    .capture_pair (capture_pair),
    .capture_even (window[90 +: 10]),
    .capture_odd  (window[140 +: 10]),
    .column       (edge_column_data[1])
  );

  assign serving_column = read_edge_select ? edge_column_data[1] : edge_column_data[0];

  // stage L0: the left edge rows 2y-1 to 2y+2 are fetched a cycle ahead of the window
  logic       read_valid;
  logic       read_half_l1;
  logic       odd_row;
  logic       first_word;
  logic       left_edge;
  logic [9:0] edge_rows [4];
  logic       capture_pending;
  logic       capture_select_l1;
  logic [4:0] capture_pair_l1;
  logic [5:0] edge_index [4];

  // rows -1 and 64 wrap around, and the tap selects never use them
  always_comb begin
    for (int row = 0; row < 4; row++)
      edge_index[row] = {read_row_pair, 1'b0} + 6'(row) - 6'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid      <= 1'b0;
      capture_pending <= 1'b0;
    end else begin
      read_valid      <= |read_enable;
      capture_pending <= read_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (|read_enable) begin
      read_half_l1      <= read_enable[1];
      odd_row           <= read_row_pair[0];
      first_word        <= read_first_word;
      left_edge         <= read_left_edge;
      capture_select_l1 <= !read_edge_select;
      capture_pair_l1   <= read_row_pair;
      for (int row = 0; row < 4; row++)
        edge_rows[row] <= serving_column[edge_index[row]*10 +: 10];
    end
  end

  // stage L1: half select, row-phase rotation, column 0
  logic [39:0] selected_word [4];
  logic [39:0] row_word [4];
  logic [9:0]  left_sample [4];

  always_comb begin
    for (int phase = 0; phase < 4; phase++)
      selected_word[phase] = read_half_l1 ? bank_read_data[1][phase][39:0] : bank_read_data[0][phase][39:0];
    for (int row = 0; row < 4; row++) begin
      row_word[row] = odd_row ? selected_word[(row + 1) % 4] : selected_word[(row + 3) % 4];
      if (!first_word)
        left_sample[row] = window[row*50 + 40 +: 10];
      else if (left_edge)
        left_sample[row] = row_word[row][9:0];
      else
        left_sample[row] = edge_rows[row];
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      for (int row = 0; row < 4; row++)
        window[row*50 +: 50] <= {row_word[row], left_sample[row]};
    end
  end

  // column 63 of rows 2y and 2y+1 is taken from the window a cycle after the last pair's read
  always_ff @(posedge clk) begin
    if (!rst_n)
      capture_valid <= 1'b0;
    else
      capture_valid <= capture_pending;
  end

  always_ff @(posedge clk) begin
    if (capture_pending) begin
      capture_select <= capture_select_l1;
      capture_pair   <= capture_pair_l1;
    end
  end

`ifndef SYNTHESIS
  for (genvar half = 0; half < 2; half++) begin : g_half_checks
    for (genvar phase = 0; phase < 4; phase++) begin : g_bank_checks
      never_read_and_write: assert property (@(posedge clk) disable iff (!rst_n)
        !(read_enable[half] && write_enable[half][phase]));
      never_write_half_being_read: assert property (@(posedge clk) disable iff (!rst_n)
        !write_enable[half][phase] || (!(read_valid && read_half_l1 == half[0]) && !half_draining[half]));
    end
    read_only_stored_half: assert property (@(posedge clk) disable iff (!rst_n)
      !read_enable[half] || half_full[half] || half_draining[half]);
  end

  release_only_stored: assert property (@(posedge clk) disable iff (!rst_n) !stored_release || stored_valid);
  one_half_read_at_once: assert property (@(posedge clk) disable iff (!rst_n) read_enable != 2'b11);
  fill_only_free_half: assert property (@(posedge clk) disable iff (!rst_n) !accept || !half_full[write_half]);
  start_holds_first_beat: assert property (@(posedge clk) disable iff (!rst_n)
    !(state == LUMA_START || state == LUMA_TAKE || state == LUMA_LOAD) || (head_valid && head_first));
  take_free_set: assert property (@(posedge clk) disable iff (!rst_n) !start_picture || !set_held[free_set]);
`endif

endmodule
