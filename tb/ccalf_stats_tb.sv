// Self-checking top-level testbench of ccalf_stats
module ccalf_stats_tb;
  import ccalf_model_pkg::*;

  localparam logic [6:0] STATUS_ADDRESS = 7'h00;
  localparam logic [6:0] COMMIT_ADDRESS = 7'h01;
  localparam logic [6:0] WIDTH_ADDRESS = 7'h02;
  localparam logic [6:0] HEIGHT_ADDRESS = 7'h03;
  localparam logic [6:0] COEF_ADDRESS = 7'h10;

  localparam real RING_PERIOD_NS = 10.0;
  localparam int CTU_CYCLES = 4096;

  // A port of a domain that left reset must transfer by this edge after the pin rises
  localparam int FIRST_TRANSFER_EDGE = 5;

  // Core bits of STATUS lag by a few ring cycles, and busy falls a few cycles after a copy
  localparam int STATUS_SETTLE_RING_CYCLES = 24;
  localparam int BUSY_SETTLE_RING_CYCLES = 30;

  typedef struct packed {
    logic [31:0] cycle;
    logic        first;
    logic [1:0]  picture;
    logic [39:0] data;
  } luma_beat_t;

  typedef struct packed {
    logic [31:0] cycle;
    logic        first;
    logic [1:0]  picture;
    logic [79:0] data;
  } chroma_beat_t;

  typedef struct packed {
    logic        last;
    logic [63:0] data;
  } stats_word_t;

  typedef enum {NODE_ACTIVE, NODE_RESET, NODE_UNSURE} node_state_t;
  typedef enum {BUSY_CLEAR, BUSY_SET, BUSY_UNSURE} busy_state_t;
  typedef enum {LUMA_DROP_QUIET, LUMA_DROP_ERROR, LUMA_WAIT_FIRST, LUMA_IN_PICTURE} luma_state_t;
  typedef enum {CHROMA_DROP_QUIET, CHROMA_DROP_ERROR, CHROMA_CTU_START, CHROMA_IN_CTU} chroma_state_t;

  class settings_set;
    int width;
    int height;
    logic [15:0] coef_low [2][4];
    logic [15:0] coef_high [2][4];
    int number;

    function settings_set clone();
      settings_set copy;
      copy = new;
      copy.width = width;
      copy.height = height;
      copy.coef_low = coef_low;
      copy.coef_high = coef_high;
      copy.number = number;
      return copy;
    endfunction

    function void codes(int component, output candidate_codes_t candidates);
      for (int k = 0; k < MAX_CANDIDATES; k++) begin
        for (int i = 0; i < 4; i++)
          candidates[k][i] = coef_low[component][k][4 * i +: 4];
        for (int i = 0; i < 3; i++)
          candidates[k][4 + i] = coef_high[component][k][4 * i +: 4];
      end
    endfunction
  endclass

  class stored_ctu;
    int luma_order;
    logic [1:0] picture;
    int column;
    int row;
    int width;
    int height;
    bit first;
    bit last;
    settings_set settings;
    luma_ctu_t luma;
    luma_column_t left_column;
  endclass

  class expected_record;
    record_t words;
    bit header_only;
    string label;
  endclass

  class ring_request;
    bit write;
    logic [2:0] hop;
    logic [6:0] address;
    logic [15:0] data;
    logic [7:0] sent [5];
    int length = 5;
    int gap = 0;
    bit respect_quiet = 1'b1;
    ring_request follower;
    int header_edge = -1;
    bit complete = 1'b0;
    bit done;
    logic [15:0] value;
    node_state_t state;

    function new(bit write, logic [2:0] hop, logic [6:0] address, logic [15:0] data);
      this.write = write;
      this.hop = hop;
      this.address = address;
      this.data = data;
      sent[0] = {1'b1, write, hop, 3'b000};
      sent[1] = {1'b0, address};
      sent[2] = {1'b0, data[6:0]};
      sent[3] = {1'b0, data[13:7]};
      sent[4] = {1'b0, 1'b0, 4'b0000, data[15:14]};
    endfunction
  endclass

  // Random pictures and settings
  class picture_source;
    int unsigned state;
    int candidate_count = 2;
    luma_beat_t luma [$];
    chroma_beat_t chroma [$];
    int luma_ctu [$];
    int chroma_ctu [$];
    luma_ctu_t luma_samples;
    luma_column_t left_column;
    chroma_block_t source;
    chroma_block_t alf_output;

    function new(int seed);
      state = 32'h2545_F491 ^ (32'(seed) * 32'h0001_0DCD);
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int pick(int limit);
      return int'(next() % limit);
    endfunction

    function int pick_range(int low, int high);
      return low + pick(high - low + 1);
    endfunction

    function settings_set random_settings(int width, int height);
      settings_set settings;
      logic [3:0] codes [7];
      int style;
      settings = new;
      settings.width = width;
      settings.height = height;
      for (int c = 0; c < 2; c++) begin
        for (int k = 0; k < MAX_CANDIDATES; k++) begin
          style = pick(10);
          for (int i = 0; i < 7; i++) begin
            codes[i] = 4'(pick(16));
            if (style == 0)
              codes[i] = pick(2) ? 4'b1000 : 4'b0000;
            if (style == 1 && pick(2) == 0)
              codes[i] = 4'b0000;
          end
          settings.coef_low[c][k] = {codes[3], codes[2], codes[1], codes[0]};
          settings.coef_high[c][k] = {4'b0000, codes[6], codes[5], codes[4]};

          // Equal candidates check the tie rule
          if (k > 0 && style == 2) begin
            settings.coef_low[c][k] = settings.coef_low[c][k - 1];
            settings.coef_high[c][k] = settings.coef_high[c][k - 1];
          end
        end
      end
      return settings;
    endfunction

    function int pattern_sample(int style, int base, int slope_x, int slope_y, int row, int column);
      case (style)
        0: return pick(1024);
        1: return pick(2) * 1023;
        2: return clip(base + slope_x * column + slope_y * row + pick_range(-1, 1), 0, 1023);
        3: return base;
        4: return ((row + column) % 2) * 1023;
        5: return ((column / 2) % 2) * 1023;
        default: return clip(base + pick_range(-3, 3), 0, 1023);
      endcase
    endfunction

    function int pick_style();
      int draw;
      draw = pick(100);
      if (draw < 25)
        return 0;
      if (draw < 37)
        return 1;
      if (draw < 67)
        return 2;
      if (draw < 77)
        return 3;
      if (draw < 82)
        return 4;
      if (draw < 87)
        return 5;
      return 6;
    endfunction

    function int pick_base();
      int draw;
      draw = pick(6);
      if (draw == 0)
        return 0;
      if (draw == 1)
        return 1023;
      return pick(1024);
    endfunction

    // Tiles of random, extreme, smooth and flat samples
    function void fill_luma();
      int style;
      int base;
      int slope_x;
      int slope_y;
      for (int tile = 0; tile < 16; tile++) begin
        style = pick_style();
        base = pick_base();
        slope_x = pick_range(-6, 6);
        slope_y = pick_range(-6, 6);
        for (int i = 0; i < 256; i++)
          luma_samples[16 * (tile / 4) + i / 16][16 * (tile % 4) + i % 16] =
            10'(pattern_sample(style, base, slope_x, slope_y, i / 16, i % 16));
      end
    endfunction

    function void fill_block(bit into_source);
      int style;
      int base;
      int slope_x;
      int slope_y;
      int sample;
      for (int tile = 0; tile < 16; tile++) begin
        style = pick_style();
        base = pick_base();
        slope_x = pick_range(-8, 8);
        slope_y = pick_range(-8, 8);
        for (int i = 0; i < 64; i++) begin
          sample = pattern_sample(style, base, slope_x, slope_y, i / 8, i % 8);
          if (into_source)
            source[8 * (tile / 4) + i / 8][8 * (tile % 4) + i % 8] = 10'(sample);
          else
            alf_output[8 * (tile / 4) + i / 8][8 * (tile % 4) + i % 8] = 10'(sample);
        end
      end
    endfunction

    // Source and ALF output of one block, sometimes built so that one candidate wins
    function void fill_chroma(bit picture_left_edge, int width, int height, candidate_codes_t codes);
      int mode;
      int winner;
      differences_t differences;
      mode = pick(100);
      fill_block(1'b0);
      if (mode < 35) begin
        for (int i = 0; i < 1024; i++)
          source[i / 32][i % 32] = 10'(clip(int'(alf_output[i / 32][i % 32]) + pick_range(-4, 4), 0, 1023));
      end else if (mode < 55) begin
        fill_block(1'b1);
      end else if (mode < 68) begin
        for (int i = 0; i < 1024; i++) begin
          source[i / 32][i % 32] = 10'(pick(2) * 1023);
          alf_output[i / 32][i % 32] = 10'(pick(2) * 1023);
        end
      end else begin
        winner = pick(candidate_count);
        for (int y = 0; y < height / 2; y++) begin
          for (int x = 0; x < width / 2; x++) begin
            diamond_differences(luma_samples, left_column, picture_left_edge, height, x, y, differences);
            source[y][x] = 10'(clip(int'(alf_output[y][x]) + filter_offset(differences, codes[winner]) +
                                    (pick(4) == 0 ? pick_range(-1, 1) : 0), 0, 1023));
          end
        end
      end
    endfunction

    function void generate_picture(int width, int height, logic [1:0] picture, settings_set settings);
      candidate_codes_t codes;
      int ctu_width;
      int ctu_height;
      logic [39:0] luma_word;
      logic [79:0] chroma_word;
      bit first;
      luma.delete();
      chroma.delete();
      luma_ctu.delete();
      chroma_ctu.delete();
      for (int r = 0; r < 64; r++)
        left_column[r] = '0;

      for (int row = 0; 64 * row < height; row++) begin
        for (int column = 0; 64 * column < width; column++) begin
          ctu_width = (width - 64 * column < 64) ? width - 64 * column : 64;
          ctu_height = (height - 64 * row < 64) ? height - 64 * row : 64;
          fill_luma();

          // Luma, row by row
          luma_ctu.push_back(luma.size());
          for (int r = 0; r < ctu_height; r++) begin
            for (int c = 0; c < ctu_width; c += 4) begin
              for (int i = 0; i < 4; i++)
                luma_word[10 * i +: 10] = luma_samples[r][c + i];
              first = (row == 0 && column == 0 && r == 0 && c == 0);
              luma.push_back('{cycle: 0, first: first, picture: picture, data: luma_word});
            end
          end

          // Chroma, Cb then Cr
          chroma_ctu.push_back(chroma.size());
          for (int component = 0; component < 2; component++) begin
            settings.codes(component, codes);
            fill_chroma(column == 0, ctu_width, ctu_height, codes);
            for (int y = 0; y < ctu_height / 2; y++) begin
              for (int x = 0; x < ctu_width / 2; x += 4) begin
                for (int i = 0; i < 4; i++) begin
                  chroma_word[10 * i +: 10] = source[y][x + i];
                  chroma_word[40 + 10 * i +: 10] = alf_output[y][x + i];
                end
                first = (row == 0 && column == 0 && component == 0 && y == 0 && x == 0);
                chroma.push_back('{cycle: 0, first: first, picture: picture, data: chroma_word});
              end
            end
          end

          for (int r = 0; r < 64; r++)
            left_column[r] = luma_samples[r][63];
        end
      end
    endfunction
  endclass

  // What the design must do with the beats it accepted, and what its registers must hold
  class reference_model;
    string errors [$];
    int candidate_count = 2;
    int core_cycle;
    int ring_cycle;

    // Core side
    luma_beat_t luma_events [$];
    chroma_beat_t chroma_events [$];
    stats_word_t stats_events [$];
    settings_set commit_queue [$];
    int commit_count;
    int ctu_count;

    luma_state_t luma_state;
    settings_set luma_settings;
    logic [1:0] luma_picture;
    int luma_column;
    int luma_row;
    int luma_beat_index;
    stored_ctu luma_current;
    stored_ctu luma_previous;
    int luma_order;
    stored_ctu stored_ctus [$];

    chroma_state_t chroma_state;
    stored_ctu chroma_ctu;
    int chroma_component;
    int chroma_beat_index;
    bit chroma_error_in_ctu;
    bit chroma_previous_last;
    int chroma_last_cb_order;
    bit chroma_left_known;
    chroma_block_t chroma_source;
    chroma_block_t chroma_alf;

    expected_record expected_records [$];
    expected_record current_record;
    int record_word_index;
    bit record_mismatch;

    // What tests look at
    int seen_keys [$];
    int blocks_completed [2];
    int ctu_start_cycles [$];
    int header_only_records;

    // Ring side
    logic [15:0] staging_width;
    logic [15:0] staging_height;
    logic [15:0] staging_coef_low [2][4];
    logic [15:0] staging_coef_high [2][4];
    bit sticky_refused;
    bit sticky_refused_unsure;
    bit sticky_luma;
    bit sticky_chroma;
    int busy_unsure_until;
    bit picture_start_open;
    settings_set last_commit_snapshot;
    bit commit_outcome_unsure;

    function new();
      commit_count = 0;
      ctu_count = 0;
      luma_state = LUMA_DROP_QUIET;
      luma_order = 0;
      chroma_state = CHROMA_DROP_QUIET;
      chroma_previous_last = 1'b0;
      chroma_last_cb_order = -1;
      blocks_completed[0] = 0;
      blocks_completed[1] = 0;
      header_only_records = 0;
      busy_unsure_until = 0;
      picture_start_open = 1'b0;
      commit_outcome_unsure = 1'b0;
      clear_staging();
    endfunction

    function void error(string message);
      errors.push_back(message);
    endfunction

    static function int record_key(int picture, int column, int row, int component, int framing);
      return (picture << 20) | (column << 12) | (row << 4) | (component << 1) | framing;
    endfunction

    function void clear_staging();
      staging_width = '0;
      staging_height = '0;
      for (int c = 0; c < 2; c++) begin
        for (int k = 0; k < 4; k++) begin
          staging_coef_low[c][k] = '0;
          staging_coef_high[c][k] = '0;
        end
      end
      sticky_refused = 1'b0;
      sticky_refused_unsure = 1'b0;
      sticky_luma = 1'b0;
      sticky_chroma = 1'b0;
    endfunction

    function settings_set staging_snapshot();
      settings_set settings;
      settings = new;
      settings.width = int'(staging_width[13:0]);
      settings.height = int'(staging_height[13:0]);
      settings.coef_low = staging_coef_low;
      settings.coef_high = staging_coef_high;
      return settings;
    endfunction

    // A luma_first can wait in the two-beat buffer, so the pending settings are surely taken only when
    // a third beat of the picture is in
    function busy_state_t busy_state();
      if (picture_start_open)
        return BUSY_UNSURE;
      if (commit_queue.size() >= 2)
        return BUSY_SET;
      if (ring_cycle < busy_unsure_until)
        return BUSY_UNSURE;
      return BUSY_CLEAR;
    endfunction

    function void commit_taken(settings_set snapshot);
      settings_set settings;
      settings = snapshot.clone();
      commit_count++;
      settings.number = commit_count;
      commit_queue.push_back(settings);
      if (commit_queue.size() == 1)
        busy_unsure_until = ring_cycle + BUSY_SETTLE_RING_CYCLES;
    endfunction

    // Luma framing

    function void luma_new_ctu();
      luma_current = new;
      luma_current.picture = luma_picture;
      luma_current.column = luma_column;
      luma_current.row = luma_row;
      luma_current.width = (luma_settings.width - 64 * luma_column < 64) ? luma_settings.width - 64 * luma_column : 64;
      luma_current.height = (luma_settings.height - 64 * luma_row < 64) ? luma_settings.height - 64 * luma_row : 64;
      luma_current.settings = luma_settings;
      luma_current.first = (luma_column == 0 && luma_row == 0);
      luma_current.last = (64 * (luma_column + 1) >= luma_settings.width) &&
                          (64 * (luma_row + 1) >= luma_settings.height);
      luma_beat_index = 0;
    endfunction

    function void luma_start_picture(logic [1:0] picture);
      luma_settings = commit_queue.pop_front();
      picture_start_open = 1'b1;
      luma_picture = picture;
      luma_column = 0;
      luma_row = 0;
      luma_previous = null;
      luma_state = LUMA_IN_PICTURE;
      luma_new_ctu();
    endfunction

    function void luma_add_beat(logic [39:0] data);
      int beats_per_row;
      int row;
      int column;
      beats_per_row = luma_current.width / 4;
      row = luma_beat_index / beats_per_row;
      column = 4 * (luma_beat_index % beats_per_row);
      for (int i = 0; i < 4; i++)
        luma_current.luma[row][column + i] = data[10 * i +: 10];
      luma_beat_index++;
      if (picture_start_open && luma_beat_index == 3) begin
        picture_start_open = 1'b0;
        busy_unsure_until = ring_cycle + BUSY_SETTLE_RING_CYCLES;
      end
      if (luma_beat_index < beats_per_row * luma_current.height)
        return;

      // CTU complete
      if (luma_current.column > 0) begin
        for (int r = 0; r < 64; r++)
          luma_current.left_column[r] = luma_previous.luma[r][63];
      end
      luma_current.luma_order = luma_order;
      luma_order++;
      stored_ctus.push_back(luma_current);
      luma_previous = luma_current;
      if (luma_current.last) begin
        luma_state = LUMA_WAIT_FIRST;
        luma_current = null;
        return;
      end
      luma_column++;
      if (64 * luma_column >= luma_settings.width) begin
        luma_column = 0;
        luma_row++;
      end
      luma_new_ctu();
    endfunction

    function bit luma_step();
      luma_beat_t beat;
      beat = luma_events[0];
      if (beat.first) begin
        if (commit_queue.size() == 0)
          return 1'b0;

        // A first flag inside a picture is early
        if (luma_state == LUMA_IN_PICTURE)
          sticky_luma = 1'b1;
        luma_start_picture(beat.picture);
        luma_add_beat(beat.data);
      end else begin
        case (luma_state)
          LUMA_IN_PICTURE: luma_add_beat(beat.data);
          LUMA_WAIT_FIRST: begin
            sticky_luma = 1'b1;
            luma_state = LUMA_DROP_ERROR;
          end
          default: ;
        endcase
      end
      void'(luma_events.pop_front());
      return 1'b1;
    endfunction

    // Chroma framing and records

    function void chroma_start_ctu(stored_ctu ctu, int cycle);
      chroma_ctu = ctu;
      chroma_component = 0;
      chroma_beat_index = 0;
      chroma_error_in_ctu = 1'b0;
      chroma_state = CHROMA_IN_CTU;

      // Column -1 comes from the CTU to the left only when that CTU went through the chroma side
      chroma_left_known = (ctu.column == 0) || (chroma_last_cb_order == ctu.luma_order - 1);
      ctu_start_cycles.push_back(cycle);
    endfunction

    function void chroma_finish_block();
      expected_record record;
      header_fields_t fields;
      candidate_codes_t codes;
      record = new;
      fields.settings_count = 8'(chroma_ctu.settings.number);
      fields.picture = chroma_ctu.picture;
      fields.ctu_column = 7'(chroma_ctu.column);
      fields.ctu_row = 7'(chroma_ctu.row);
      fields.component = chroma_component[0];
      fields.first_ctu = chroma_ctu.first;
      fields.last_ctu = chroma_ctu.last;
      fields.framing_error = chroma_error_in_ctu;
      chroma_ctu.settings.codes(chroma_component, codes);
      block_record(chroma_ctu.luma, chroma_ctu.left_column, chroma_ctu.width, chroma_ctu.height,
                   chroma_source, chroma_alf, codes, candidate_count, fields, record.words);

      record.header_only = !chroma_left_known;
      if (record.header_only)
        header_only_records++;
      record.label = $sformatf("picture %0d CTU (%0d, %0d) %s", chroma_ctu.picture, chroma_ctu.column,
                               chroma_ctu.row, chroma_component == 0 ? "Cb" : "Cr");
      expected_records.push_back(record);
      blocks_completed[chroma_component]++;
    endfunction

    function void chroma_add_beat(logic [79:0] data);
      int beats_per_row;
      int row;
      int column;
      beats_per_row = chroma_ctu.width / 8;
      row = chroma_beat_index / beats_per_row;
      column = 4 * (chroma_beat_index % beats_per_row);
      for (int i = 0; i < 4; i++) begin
        chroma_source[row][column + i] = data[10 * i +: 10];
        chroma_alf[row][column + i] = data[40 + 10 * i +: 10];
      end
      chroma_beat_index++;
      if (chroma_beat_index < beats_per_row * (chroma_ctu.height / 2))
        return;

      chroma_finish_block();
      if (chroma_component == 0) begin
        chroma_component = 1;
        chroma_beat_index = 0;
        chroma_last_cb_order = chroma_ctu.luma_order;
        return;
      end

      // CTU complete
      ctu_count++;
      chroma_previous_last = chroma_ctu.last;
      chroma_state = chroma_error_in_ctu ? CHROMA_DROP_ERROR : CHROMA_CTU_START;
      chroma_ctu = null;
    endfunction

    function bit chroma_step();
      chroma_beat_t beat;
      stored_ctu oldest;
      beat = chroma_events[0];

      if (chroma_state == CHROMA_IN_CTU) begin
        if (beat.first) begin
          sticky_chroma = 1'b1;
          chroma_error_in_ctu = 1'b1;
        end
        chroma_add_beat(beat.data);
      end else if (beat.first) begin
        // Matched against the oldest stored CTU, waiting while none is stored
        forever begin
          if (stored_ctus.size() == 0)
            return 1'b0;
          oldest = stored_ctus[0];
          if (!oldest.first) begin
            sticky_chroma = 1'b1;
            void'(stored_ctus.pop_front());
          end else if (oldest.picture == beat.picture) begin
            void'(stored_ctus.pop_front());
            chroma_start_ctu(oldest, int'(beat.cycle));
            chroma_add_beat(beat.data);
            break;
          end else if (oldest.picture == 2'(beat.picture + 2'd1)) begin
            sticky_chroma = 1'b1;
            chroma_state = CHROMA_DROP_ERROR;
            break;
          end else begin
            sticky_chroma = 1'b1;
            void'(stored_ctus.pop_front());
          end
        end
      end else if (chroma_state == CHROMA_CTU_START) begin
        if (chroma_previous_last) begin
          sticky_chroma = 1'b1;
          chroma_state = CHROMA_DROP_ERROR;
        end else begin
          if (stored_ctus.size() == 0)
            return 1'b0;
          oldest = stored_ctus[0];
          if (oldest.first) begin
            sticky_chroma = 1'b1;
            chroma_state = CHROMA_DROP_ERROR;
          end else begin
            void'(stored_ctus.pop_front());
            chroma_start_ctu(oldest, int'(beat.cycle));
            chroma_add_beat(beat.data);
          end
        end
      end
      void'(chroma_events.pop_front());
      return 1'b1;
    endfunction

    function bit stats_step();
      stats_word_t word;
      logic [63:0] expected;
      logic [63:0] mask;
      bit expected_last;
      word = stats_events[0];
      if (current_record == null) begin
        if (expected_records.size() == 0)
          return 1'b0;
        current_record = expected_records.pop_front();
        record_word_index = 0;
        record_mismatch = 1'b0;
      end

      expected = current_record.words[record_word_index];
      mask = '1;
      if (current_record.header_only)
        mask = (record_word_index == 0) ? ~64'h7000 : '0;
      expected_last = (record_word_index == record_words(candidate_count) - 1);
      if (record_word_index == 0)
        seen_keys.push_back(record_key(int'(word.data[31:30]), int'(word.data[29:23]), int'(word.data[22:16]),
                                       int'(word.data[15]), int'(word.data[8])));
      if (((word.data ^ expected) & mask) != 0 || word.last != expected_last) begin
        if (!record_mismatch)
          error($sformatf("record of %s, word %0d: seen %h last %0d, expected %h last %0d", current_record.label,
                          record_word_index, word.data, word.last, expected, expected_last));
        record_mismatch = 1'b1;
      end

      record_word_index++;
      if (record_word_index == record_words(candidate_count) || word.last)
        current_record = null;
      void'(stats_events.pop_front());
      return 1'b1;
    endfunction

    function void process();
      bit progress;
      do begin
        progress = 1'b0;
        while (luma_events.size() > 0 && luma_step())
          progress = 1'b1;
        while (chroma_events.size() > 0 && chroma_step())
          progress = 1'b1;
        while (stats_events.size() > 0 && stats_step())
          progress = 1'b1;
      end while (progress);
    endfunction

    // Everything the core held is lost, and a record being read is cut
    function void core_reset();
      process();
      if (stats_events.size() > 0)
        error($sformatf("%0d record words before the core reset match no block", stats_events.size()));
      luma_events.delete();
      chroma_events.delete();
      stats_events.delete();
      stored_ctus.delete();
      commit_queue.delete();
      expected_records.delete();
      current_record = null;
      commit_count = 0;
      ctu_count = 0;
      luma_state = LUMA_DROP_QUIET;
      luma_current = null;
      luma_previous = null;
      picture_start_open = 1'b0;
      chroma_state = CHROMA_DROP_QUIET;
      chroma_ctu = null;
      chroma_previous_last = 1'b0;
      chroma_last_cb_order = -1;
      busy_unsure_until = ring_cycle + BUSY_SETTLE_RING_CYCLES;
    endfunction

    function void ring_reset();
      clear_staging();
      busy_unsure_until = ring_cycle + BUSY_SETTLE_RING_CYCLES;
    endfunction

    // Registers

    static function bit refusable(logic [6:0] address);
      return address == COMMIT_ADDRESS || address == WIDTH_ADDRESS || address == HEIGHT_ADDRESS ||
             (address >= COEF_ADDRESS && address < COEF_ADDRESS + 7'd16);
    endfunction

    // Coefficient registers of candidates beyond CAND_FILTERS
    function bit absent_coefficient(logic [6:0] address);
      return address >= COEF_ADDRESS && address < COEF_ADDRESS + 7'd16 && int'(address[2:1]) >= candidate_count;
    endfunction

    function void apply_write(logic [6:0] address, logic [15:0] data, bit resets_nearby);
      case (address)
        STATUS_ADDRESS: begin
          if (data[3]) begin
            sticky_refused = 1'b0;
            sticky_refused_unsure = 1'b0;
          end
          if (data[4])
            sticky_luma = 1'b0;
          if (data[5])
            sticky_chroma = 1'b0;
        end
        COMMIT_ADDRESS: begin
          if (data[0]) begin
            last_commit_snapshot = staging_snapshot();
            if (resets_nearby)
              commit_outcome_unsure = 1'b1;
            else
              commit_taken(last_commit_snapshot);
          end
        end
        WIDTH_ADDRESS: staging_width = data;
        HEIGHT_ADDRESS: staging_height = data;
        default: begin
          if (address >= COEF_ADDRESS && address < COEF_ADDRESS + 7'd16 && !absent_coefficient(address)) begin
            if (address[0])
              staging_coef_high[address[3]][address[2:1]] = data;
            else
              staging_coef_low[address[3]][address[2:1]] = data;
          end
        end
      endcase
    endfunction

    // A returned write against the busy state seen before and after it
    function void judge_write(ring_request request, busy_state_t busy_before, bit resets_nearby);
      busy_state_t busy;
      busy = (busy_before == busy_state()) ? busy_before : BUSY_UNSURE;
      if (request.hop != 3'd0 || request.state == NODE_RESET)
        return;

      // An ignored write to such a register may come back with done set or clear, so neither is judged
      if (absent_coefficient(request.address)) begin
        if (!request.done)
          sticky_refused_unsure = 1'b1;
        return;
      end
      if (request.state == NODE_ACTIVE && refusable(request.address)) begin
        if (busy == BUSY_SET && request.done)
          error($sformatf("write to %h took effect while a commit was busy", request.address));
        if (busy == BUSY_CLEAR && !request.done)
          error($sformatf("write to %h was refused with no commit busy (%0d commits waiting, luma %s)", request.address,
                          commit_queue.size(), luma_state.name()));
      end
      if (request.state == NODE_ACTIVE && !refusable(request.address) && !request.done)
        error($sformatf("write to %h came back without done", request.address));
      if (request.done)
        apply_write(request.address, request.data, resets_nearby || request.state != NODE_ACTIVE);
      else if (refusable(request.address)) begin
        if (request.state == NODE_ACTIVE)
          sticky_refused = 1'b1;
        else
          sticky_refused_unsure = 1'b1;
      end
    endfunction

    function logic [15:0] register_value(logic [6:0] address, output logic [15:0] mask);
      mask = 16'hFFFF;
      case (address)
        COMMIT_ADDRESS: return '0;
        WIDTH_ADDRESS: begin
          mask = 16'h3FFF;
          return staging_width;
        end
        HEIGHT_ADDRESS: begin
          mask = 16'h3FFF;
          return staging_height;
        end
        default: begin
          if (absent_coefficient(address))
            return '0;
          if (address >= COEF_ADDRESS && address < COEF_ADDRESS + 7'd16) begin
            if (address[0]) begin
              mask = 16'h0FFF;
              return staging_coef_high[address[3]][address[2:1]];
            end
            return staging_coef_low[address[3]][address[2:1]];
          end
          return '0;
        end
      endcase
    endfunction

    // STATUS when nothing has moved for a while
    function logic [15:0] status_value(output logic [15:0] mask);
      logic [15:0] value;
      busy_state_t busy;
      busy = busy_state();
      value = '0;
      value[0] = (commit_count > 0);
      value[1] = (commit_queue.size() > 0);
      value[2] = (busy == BUSY_SET);
      value[3] = sticky_refused;
      value[4] = sticky_luma;
      value[5] = sticky_chroma;
      value[15:8] = 8'(ctu_count);
      mask = 16'hFF3F;
      if (busy == BUSY_UNSURE)
        mask[2] = 1'b0;
      if (picture_start_open)
        mask[1] = 1'b0;
      if (sticky_refused_unsure)
        mask[3] = 1'b0;
      return value;
    endfunction

    // After resets STATUS tells whether the core took the last commit
    function void resynchronize(logic [15:0] status);
      process();
      if (commit_count == 0 && status[0]) begin
        if (last_commit_snapshot == null)
          error("configured after a core reset with no commit made");
        else
          commit_taken(last_commit_snapshot);
      end else if (commit_outcome_unsure && status[1] && commit_queue.size() == 0) begin
        commit_taken(last_commit_snapshot);
      end
      commit_outcome_unsure = 1'b0;
      process();
      busy_unsure_until = 0;
      if (status[0] != (commit_count > 0) || (!picture_start_open && status[1] != (commit_queue.size() > 0)))
        error($sformatf("STATUS %h after resets, the model has %0d commits and %0d pending", status, commit_count,
                        commit_queue.size()));
    endfunction

    function bit luma_first_ahead();
      return luma_events.size() > 0 && luma_events[0].first;
    endfunction

    function bit idle(bit allow_held_beats);
      return stats_events.size() == 0 && expected_records.size() == 0 && current_record == null &&
             (allow_held_beats || (luma_events.size() == 0 && chroma_events.size() == 0));
    endfunction
  endclass

  // Test selection
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.952;
  real drive_delay_ns = 0.2;
  real ring_drive_delay_ns = 1.5;
  real watchdog_ns = 200000.0;

  // Ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [39:0] luma_data = '0;
  logic luma_first = 1'b0;
  logic [1:0] luma_picture = '0;
  logic luma_valid = 1'b0;
  logic luma_ready;
  logic [79:0] chroma_data = '0;
  logic chroma_first = 1'b0;
  logic [1:0] chroma_picture = '0;
  logic chroma_valid = 1'b0;
  logic chroma_ready;
  logic [63:0] stats_data;
  logic stats_last;
  logic stats_valid;
  logic stats_ready = 1'b0;
  logic [7:0] ring_in = '0;
  logic [7:0] ring_out;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ccalf_stats dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .luma_data(luma_data),
    .luma_first(luma_first),
    .luma_picture(luma_picture),
    .luma_valid(luma_valid),
    .luma_ready(luma_ready),
    .chroma_data(chroma_data),
    .chroma_first(chroma_first),
    .chroma_picture(chroma_picture),
    .chroma_valid(chroma_valid),
    .chroma_ready(chroma_ready),
    .stats_data(stats_data),
    .stats_last(stats_last),
    .stats_valid(stats_valid),
    .stats_ready(stats_ready),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay_ns = period_ns * 0.2;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts off any core edge, and the period ratio moves the phase every cycle
  initial begin
    #3.1831;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  picture_source source;
  reference_model model;
  int unsigned handshake_state = 32'h9E37_79B9;

  function automatic int unsigned handshake_random();
    handshake_state ^= handshake_state << 13;
    handshake_state ^= handshake_state >> 17;
    handshake_state ^= handshake_state << 5;
    return handshake_state;
  endfunction

  // Errors and the verdict
  int error_count = 0;
  string first_error = "";
  int core_cycle = 0;
  int ring_cycle = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= 20)
      $display("ERROR core cycle %0d, ring cycle %0d: %s", core_cycle, ring_cycle, message);
    if (error_count >= 20)
      conclude();
  endfunction

  function automatic void conclude();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s, first: %s", error_count, test_name, first_error);
    $finish;
  endfunction

  function automatic void settle_model();
    model.process();
    while (model.errors.size() > 0)
      fail(model.errors.pop_front());
  endfunction

  // Stimulus and handshake settings
  luma_beat_t luma_queue [$];
  chroma_beat_t chroma_queue [$];
  int luma_valid_percent = 100;
  int chroma_valid_percent = 100;
  int stats_ready_percent = 100;
  bit stats_hold = 1'b0;
  int luma_accepted = 0;
  int chroma_accepted = 0;
  int stats_accepted = 0;

  // Reset tracking, core side
  int core_low_edges = 0;
  int core_high_edges = 0;
  int core_reset_falls = 0;
  bit core_checks_on = 1'b0;
  bit stats_in_record = 1'b0;
  bit stats_valid_previous = 1'b0;
  bit stats_ready_previous = 1'b0;
  logic [63:0] stats_data_previous;
  bit stats_last_previous;
  int luma_first_transfer_edge = -1;
  int chroma_first_transfer_edge = -1;
  event core_sampled;

  // Reset tracking and logs, ring side
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  int ring_reset_falls = 0;
  bit ring_checks_on = 1'b0;
  logic [7:0] ring_out_log [64];
  node_state_t node_state_log [64];
  int ring_high_edges_log [64];
  logic [7:0] ring_in_previous;
  int ring_position_previous = -1;
  bit ring_targeted_previous = 1'b0;
  bit ring_write_previous = 1'b0;
  int ring_position = -1;
  bit ring_targeted = 1'b0;
  bit ring_write = 1'b0;
  ring_request ring_pending [$];
  ring_request ring_jobs [$];
  ring_request ring_current;
  int ring_byte_index;
  int ring_gap_left;
  event ring_sampled;

  // ---------------------------------------------------------------------------------------------
  // Core clock: sample at the edge, drive a little after it

  always @(posedge clk) begin
    bit luma_transfer;
    bit chroma_transfer;
    bit stats_transfer;
    bit core_in_reset;
    bit rising;
    core_cycle++;
    model.core_cycle = core_cycle;

    // Reset tracking
    rising = 1'b0;
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      stats_in_record = 1'b0;
      if (core_low_edges == 4)
        core_checks_on = 1'b1;
    end else begin
      rising = (core_low_edges > 0);
      if (rising) begin
        if (core_low_edges < 4)
          fail($sformatf("bench drove a core reset of only %0d cycles", core_low_edges));
        luma_first_transfer_edge = -1;
        chroma_first_transfer_edge = -1;
      end
      core_low_edges = 0;
      core_high_edges++;
    end
    core_in_reset = (!rst_n && core_low_edges >= 4) || (rst_n && core_high_edges <= 2);

    // From power-up until the first reset has been low for 4 cycles the outputs are undefined, so
    // no handshake counts
    luma_transfer = core_checks_on && luma_valid && luma_ready;
    chroma_transfer = core_checks_on && chroma_valid && chroma_ready;
    stats_transfer = core_checks_on && stats_valid && stats_ready;

    // Port rules
    if (core_checks_on) begin
      // scan_out carries each chain's last flop once the chains are stitched, so only the RTL's
      // tie-off could be checked here
      if ($isunknown({luma_ready, chroma_ready, stats_valid, stats_last, stats_data}))
        fail("a core output is unknown");
      if (core_in_reset && (luma_ready || chroma_ready || stats_valid))
        fail($sformatf("a port is open while the core is in reset (ready %b %b, stats_valid %b)", luma_ready,
                       chroma_ready, stats_valid));
      if (rst_n && core_high_edges > 1 && stats_valid_previous && !stats_ready_previous) begin
        if (!stats_valid)
          fail("stats_valid fell before the word was taken");
        else if (stats_data !== stats_data_previous || stats_last !== stats_last_previous)
          fail("stats_data or stats_last changed while stats_ready was low");
      end
      if (rst_n && stats_in_record && !stats_valid)
        fail("stats_valid fell within a record");
    end

    // The model drops what the core held when its reset ends
    if (rising)
      model.core_reset();

    // Transfers
    if (luma_transfer) begin
      model.luma_events.push_back('{cycle: core_cycle, first: luma_first, picture: luma_picture, data: luma_data});
      void'(luma_queue.pop_front());
      luma_accepted++;
      if (luma_first_transfer_edge < 0)
        luma_first_transfer_edge = core_high_edges;
    end
    if (chroma_transfer) begin
      model.chroma_events.push_back('{cycle: core_cycle, first: chroma_first, picture: chroma_picture,
                                      data: chroma_data});
      void'(chroma_queue.pop_front());
      chroma_accepted++;
      if (chroma_first_transfer_edge < 0)
        chroma_first_transfer_edge = core_high_edges;
    end
    if (stats_transfer) begin
      model.stats_events.push_back({stats_last, stats_data});
      stats_accepted++;
      if (rst_n)
        stats_in_record = !stats_last;
    end
    settle_model();

    stats_valid_previous = stats_valid;
    stats_ready_previous = stats_ready;
    stats_data_previous = stats_data;
    stats_last_previous = stats_last;
    -> core_sampled;

    #(drive_delay_ns);

    // Upstream holds a beat until it is taken, and drives noise while valid is low
    if (!(luma_valid && !luma_transfer)) begin
      if (luma_queue.size() > 0 && (handshake_random() % 100) < luma_valid_percent) begin
        luma_valid = 1'b1;
        luma_first = luma_queue[0].first;
        luma_picture = luma_queue[0].picture;
        luma_data = luma_queue[0].data;
      end else begin
        luma_valid = 1'b0;
        luma_first = 1'(handshake_random());
        luma_picture = 2'(handshake_random());
        luma_data = {8'(handshake_random()), 32'(handshake_random())};
      end
    end
    if (!(chroma_valid && !chroma_transfer)) begin
      if (chroma_queue.size() > 0 && (handshake_random() % 100) < chroma_valid_percent) begin
        chroma_valid = 1'b1;
        chroma_first = chroma_queue[0].first;
        chroma_picture = chroma_queue[0].picture;
        chroma_data = chroma_queue[0].data;
      end else begin
        chroma_valid = 1'b0;
        chroma_first = 1'(handshake_random());
        chroma_picture = 2'(handshake_random());
        chroma_data = {16'(handshake_random()), 32'(handshake_random()), 32'(handshake_random())};
      end
    end
    stats_ready = !stats_hold && (handshake_random() % 100) < stats_ready_percent;
  end

  // ---------------------------------------------------------------------------------------------
  // Ring clock: the bench is the ring master, and ring_out comes back to it

  function automatic node_state_t node_state_at_edge();
    if (!ring_rst_n)
      return (ring_low_edges >= 4) ? NODE_RESET : NODE_UNSURE;
    if (ring_high_edges <= 3)
      return NODE_RESET;
    if (ring_high_edges == 4)
      return NODE_UNSURE;
    return NODE_ACTIVE;
  endfunction

  function automatic void check_ring_forward(logic [7:0] byte_in, int position, bit targeted, bit write,
                                             logic [7:0] byte_out);
    logic [7:0] expected;
    if ($isunknown(byte_out)) begin
      fail("ring_out is unknown");
    end else if (position == 0) begin
      expected = {byte_in[7:6], byte_in[5:3] - 3'd1, byte_in[2:0]};
      if (byte_out !== expected)
        fail($sformatf("header %h left the node as %h, expected %h", byte_in, byte_out, expected));
    end else if (position < 0 || !targeted || position == 1) begin
      if (byte_out !== byte_in)
        fail($sformatf("ring byte %h (frame byte %0d) left the node as %h", byte_in, position, byte_out));
    end else begin
      if (byte_out[7])
        fail($sformatf("frame byte %0d left the node with bit 7 set (%h)", position, byte_out));
      if (write && position < 4 && byte_out !== byte_in)
        fail($sformatf("write data byte %0d changed from %h to %h", position, byte_in, byte_out));
      if (position == 4 && byte_out[5:2] != 4'b0000)
        fail($sformatf("byte 4 left the node with bits 5:2 set (%h)", byte_out));
      if (write && position == 4 && byte_out[1:0] !== byte_in[1:0])
        fail($sformatf("write data byte 4 changed from %h to %h", byte_in, byte_out));
    end
  endfunction

  always @(posedge ring_clk) begin
    int slot;
    ring_cycle++;
    model.ring_cycle = ring_cycle;
    slot = ring_cycle % 64;

    // Reset tracking
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      if (ring_low_edges > 0) begin
        if (ring_low_edges < 4)
          fail($sformatf("bench drove a ring reset of only %0d cycles", ring_low_edges));
        model.ring_reset();
      end
      ring_low_edges = 0;
      ring_high_edges++;
    end
    node_state_log[slot] = node_state_at_edge();
    ring_high_edges_log[slot] = ring_high_edges;
    ring_out_log[slot] = ring_out;

    // Every byte leaves one cycle after it came, once the node's reset has acted
    if (ring_checks_on)
      check_ring_forward(ring_in_previous, ring_position_previous, ring_targeted_previous, ring_write_previous,
                         ring_out);

    // Frame position of the byte the node takes at this edge
    if (ring_in[7]) begin
      ring_position = 0;
      ring_targeted = (ring_in[5:3] == 3'd0);
      ring_write = ring_in[6];
    end else if (ring_position >= 0 && ring_position < 4) begin
      ring_position++;
    end else begin
      ring_position = -1;
    end
    ring_in_previous = ring_in;
    ring_position_previous = ring_position;
    ring_targeted_previous = ring_targeted;
    ring_write_previous = ring_write;
    if (ring_low_edges >= 4)
      ring_checks_on = 1'b1;
    -> ring_sampled;

    #(ring_drive_delay_ns);

    if (ring_current == null && ring_pending.size() > 0) begin
      ring_current = ring_pending.pop_front();
      ring_byte_index = 0;
      ring_gap_left = ring_current.gap;
    end
    if (ring_current != null && ring_gap_left == 0) begin
      if (ring_byte_index == 0)
        ring_current.header_edge = ring_cycle + 1;
      ring_in = ring_current.sent[ring_byte_index];
      ring_byte_index++;
      if (ring_byte_index == ring_current.length)
        ring_current = null;
    end else begin
      if (ring_current != null)
        ring_gap_left--;
      ring_in = {1'b0, 7'(handshake_random())};
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Ring master: one frame and its follower at a time

  task automatic ring_send(ring_request request);
    if (request.respect_quiet) begin
      while (!(ring_rst_n && ring_high_edges >= 4 && ring_pending.size() == 0 && ring_current == null))
        @(ring_sampled);
    end
    ring_pending.push_back(request);
  endtask

  task automatic ring_collect(ring_request request);
    logic [7:0] back [5];
    bit never;
    while (request.header_edge < 0 || ring_cycle < request.header_edge + 5)
      @(ring_sampled);
    for (int i = 0; i < 5; i++)
      back[i] = ring_out_log[(request.header_edge + 1 + i) % 64];

    // The node decides at the header, and a reset edge inside the frame leaves it open
    request.state = node_state_log[request.header_edge % 64];
    for (int i = 1; i < 5; i++) begin
      if (node_state_log[(request.header_edge + i) % 64] != request.state)
        request.state = NODE_UNSURE;
    end

    request.value = {back[4][1:0], back[3][6:0], back[2][6:0]};
    request.done = back[4][6];
    if (back[0] !== {1'b1, request.write, request.hop - 3'd1, 3'b000})
      fail($sformatf("frame header came back as %h", back[0]));
    if (back[1] !== request.sent[1])
      fail($sformatf("frame address came back as %h", back[1]));
    never = (request.hop != 3'd0) || (request.state == NODE_RESET);
    if (never) begin
      if (request.done || request.value !== request.data)
        fail($sformatf("%s frame to %h with hop %0d was executed (node %s)", request.write ? "write" : "read",
                       request.address, request.hop, request.state.name()));
    end else if (request.state == NODE_ACTIVE) begin
      if (request.write && request.value !== request.data)
        fail($sformatf("write data to %h came back changed", request.address));
      if (!request.write && !request.done)
        fail($sformatf("read of %h came back without done", request.address));
    end
  endtask

  initial begin
    ring_request job;
    forever begin
      while (ring_jobs.size() == 0)
        @(ring_sampled);
      job = ring_jobs.pop_front();
      ring_send(job);
      if (job.follower != null)
        ring_send(job.follower);
      if (job.length == 5)
        ring_collect(job);
      if (job.follower != null) begin
        ring_collect(job.follower);
        job.follower.complete = 1'b1;
      end
      job.complete = 1'b1;
    end
  end

  task automatic ring_frame(ring_request request);
    ring_jobs.push_back(request);
    while (!request.complete)
      @(ring_sampled);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(ring_sampled);
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count) @(core_sampled);
  endtask

  // Judges a write with the resets that happened around it
  function automatic void finish_write(ring_request request, busy_state_t busy_before, int core_falls_before,
                                       int ring_falls_before);
    bit resets_nearby;
    resets_nearby = !rst_n || core_reset_falls != core_falls_before || ring_reset_falls != ring_falls_before;
    model.judge_write(request, busy_before, resets_nearby);
    settle_model();
  endfunction

  task automatic register_write(input logic [6:0] address, input logic [15:0] data, output bit done);
    ring_request request;
    busy_state_t busy_before;
    int core_falls;
    int ring_falls;
    request = new(1'b1, 3'd0, address, data);
    core_falls = core_reset_falls;
    ring_falls = ring_reset_falls;
    busy_before = model.busy_state();
    ring_frame(request);
    finish_write(request, busy_before, core_falls, ring_falls);
    done = request.done;
  endtask

  task automatic write_retry(input logic [6:0] address, input logic [15:0] data, input int attempts = 400);
    bit done;
    for (int i = 0; i < attempts; i++) begin
      register_write(address, data, done);
      if (done)
        return;
      wait_ring_cycles(3);
    end
    fail($sformatf("write of %h to %h refused %0d times", data, address, attempts));
  endtask

  task automatic register_read(input logic [6:0] address, output logic [15:0] value);
    ring_request request;
    logic [15:0] expected;
    logic [15:0] mask;
    request = new(1'b0, 3'd0, address, 16'(source.next()));
    ring_frame(request);
    value = request.value;
    if (address != STATUS_ADDRESS && request.state == NODE_ACTIVE) begin
      expected = model.register_value(address, mask);
      if (((value ^ expected) & mask) != 0)
        fail($sformatf("register %h read %h, expected %h", address, value, expected & mask));
    end
  endtask

  // STATUS when nothing moves, compared bit by bit
  task automatic check_status(string where, input bit quiet = 1'b1);
    logic [15:0] value;
    logic [15:0] expected;
    logic [15:0] mask;
    wait_ring_cycles(STATUS_SETTLE_RING_CYCLES);
    settle_model();
    expected = model.status_value(mask);

    // With pictures in flight only the ring-side bits are exact
    if (!quiet)
      mask = mask & 16'h000F;
    register_read(STATUS_ADDRESS, value);
    if (((value ^ expected) & mask) != 0)
      fail($sformatf("STATUS %s: read %h, expected %h (mask %h)", where, value, expected, mask));
  endtask

  task automatic clear_sticky_bits();
    bit done;
    register_write(STATUS_ADDRESS, 16'h0038, done);
  endtask

  // Writes the staging registers that differ, then commits
  task automatic commit_settings(settings_set settings, input int attempts = 400);
    logic [6:0] addresses [$];
    logic [15:0] values [$];
    if (model.staging_width[13:0] != 14'(settings.width)) begin
      addresses.push_back(WIDTH_ADDRESS);
      values.push_back(16'(settings.width));
    end
    if (model.staging_height[13:0] != 14'(settings.height)) begin
      addresses.push_back(HEIGHT_ADDRESS);
      values.push_back(16'(settings.height));
    end
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < model.candidate_count; k++) begin
        if (model.staging_coef_low[c][k] != settings.coef_low[c][k]) begin
          addresses.push_back(COEF_ADDRESS + 7'(8 * c + 2 * k));
          values.push_back(settings.coef_low[c][k]);
        end
        if (model.staging_coef_high[c][k][11:0] != settings.coef_high[c][k][11:0]) begin
          addresses.push_back(COEF_ADDRESS + 7'(8 * c + 2 * k + 1));
          values.push_back(settings.coef_high[c][k]);
        end
      end
    end
    addresses.push_back(COMMIT_ADDRESS);
    values.push_back(16'h0001);
    foreach (addresses[i])
      write_retry(addresses[i], values[i], attempts);
  endtask

  task automatic resynchronize();
    logic [15:0] value;
    int tries;
    while (!(rst_n && core_high_edges > 8 && ring_rst_n && ring_high_edges > 6))
      @(ring_sampled);
    tries = 0;
    do begin
      wait_ring_cycles(STATUS_SETTLE_RING_CYCLES);
      register_read(STATUS_ADDRESS, value);
      tries++;
    end while (value[2] && tries < 10);
    if (value[2])
      fail("the busy bit does not fall after a reset");
    wait_ring_cycles(STATUS_SETTLE_RING_CYCLES);
    register_read(STATUS_ADDRESS, value);
    model.resynchronize(value);
    settle_model();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Test helpers

  function automatic void send_luma(int from, int to);
    for (int i = from; i < to; i++)
      luma_queue.push_back(source.luma[i]);
  endfunction

  function automatic void send_chroma(int from, int to);
    for (int i = from; i < to; i++)
      chroma_queue.push_back(source.chroma[i]);
  endfunction

  function automatic void queue_picture(int width, int height, logic [1:0] picture, settings_set settings);
    source.generate_picture(width, height, picture, settings);
    send_luma(0, source.luma.size());
    send_chroma(0, source.chroma.size());
  endfunction

  function automatic void set_handshakes(int luma_percent, int chroma_percent, int stats_percent);
    luma_valid_percent = luma_percent;
    chroma_valid_percent = chroma_percent;
    stats_ready_percent = stats_percent;
  endfunction

  // Upstream keeps only the beat it already offers
  function automatic void flush_inputs();
    while (luma_queue.size() > (luma_valid ? 1 : 0))
      void'(luma_queue.pop_back());
    while (chroma_queue.size() > (chroma_valid ? 1 : 0))
      void'(chroma_queue.pop_back());
  endfunction

  function automatic bit luma_first_ahead();
    foreach (luma_queue[i])
      if (luma_queue[i].first)
        return 1'b1;
    return model.luma_first_ahead();
  endfunction

  // Waits until every queued beat was offered and every expected record has left
  task automatic wait_quiet(input int limit, input bit allow_held_beats = 1'b0);
    int waited;
    waited = 0;
    forever begin
      settle_model();
      if (luma_queue.size() == 0 && chroma_queue.size() == 0 && !luma_valid && !chroma_valid && !stats_valid &&
          model.idle(allow_held_beats))
        break;
      if (waited >= limit) begin
        fail($sformatf("not idle after %0d cycles: %0d luma and %0d chroma beats unsent, %0d records expected",
                       limit, luma_queue.size(), chroma_queue.size(), model.expected_records.size()));
        break;
      end
      @(core_sampled);
      waited++;
    end
    wait_core_cycles(40);
    settle_model();
    if (model.stats_events.size() > 0)
      fail($sformatf("%0d record words match no block", model.stats_events.size()));
  endtask

  function automatic int record_key(int picture, int column, int row, int component, int framing);
    return reference_model::record_key(picture, column, row, component, framing);
  endfunction

  task automatic check_keys(string where, int expected [$], int mark);
    int count;
    count = model.seen_keys.size() - mark;
    if (count != expected.size()) begin
      fail($sformatf("%s: %0d records, expected %0d", where, count, expected.size()));
    end else begin
      for (int i = 0; i < count; i++) begin
        if (model.seen_keys[mark + i] != expected[i])
          fail($sformatf("%s: record %0d has key %h, expected %h", where, i, model.seen_keys[mark + i],
                         expected[i]));
      end
    end
  endtask

  // Keys of every record of a whole picture, in order
  function automatic void picture_keys(ref int keys [$], input int picture, input int width, input int height);
    for (int row = 0; 64 * row < height; row++)
      for (int column = 0; 64 * column < width; column++)
        for (int component = 0; component < 2; component++)
          keys.push_back(record_key(picture, column, row, component, 0));
  endfunction

  task automatic core_reset_pulse(input real cycles, input real phase);
    @(core_sampled);
    #(period_ns * phase);
    rst_n = 1'b0;
    core_reset_falls++;
    #(period_ns * cycles);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(input int cycles);
    @(ring_sampled);
    #1.0;
    ring_rst_n = 1'b0;
    ring_reset_falls++;
    #(RING_PERIOD_NS * cycles);
    ring_rst_n = 1'b1;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(40.0 + period_ns * 0.43);
    rst_n = 1'b1;
    #21.7;
    @(ring_sampled);
    #1.0;
    ring_rst_n = 1'b1;
    while (!(ring_high_edges >= 4 && core_high_edges >= 6))
      @(ring_sampled);
    find_candidate_count();
  endtask

  // Coefficient registers of candidates k >= CAND_FILTERS read as 0, which gives the record length
  task automatic find_candidate_count();
    ring_request request;
    int count;
    bit gap_seen;
    count = 0;
    gap_seen = 1'b0;
    for (int k = 0; k < MAX_CANDIDATES; k++) begin
      request = new(1'b1, 3'd0, COEF_ADDRESS + 7'(2 * k), 16'hA5C3);
      ring_frame(request);
      if (!request.done && k < 2)
        fail($sformatf("write to the coefficients of candidate %0d was not done", k));
      request = new(1'b0, 3'd0, COEF_ADDRESS + 7'(2 * k), 16'h0);
      ring_frame(request);
      if (request.value == 16'hA5C3 && !gap_seen)
        count = k + 1;
      else if (request.value == 16'h0000)
        gap_seen = 1'b1;
      else
        fail($sformatf("coefficients of candidate %0d read %h", k, request.value));
      request = new(1'b1, 3'd0, COEF_ADDRESS + 7'(2 * k), 16'h0000);
      ring_frame(request);
    end
    if (count < 2)
      fail($sformatf("only %0d candidates answer on the ring", count));
    else
      $display("CAND_FILTERS is %0d, records have %0d words", count, record_words(count));
    model.candidate_count = count;
    source.candidate_count = count;
  endtask

  task automatic check_first_transfers(string where);
    $display("%s: first luma and chroma transfers at edges %0d and %0d after the pin rose", where,
             luma_first_transfer_edge, chroma_first_transfer_edge);
    if (luma_first_transfer_edge < 0 || luma_first_transfer_edge > FIRST_TRANSFER_EDGE)
      fail($sformatf("%s: first luma transfer at edge %0d after the core reset", where, luma_first_transfer_edge));
    if (chroma_first_transfer_edge < 0 || chroma_first_transfer_edge > FIRST_TRANSFER_EDGE)
      fail($sformatf("%s: first chroma transfer at edge %0d after the core reset", where,
                     chroma_first_transfer_edge));
  endtask

  // A write at the first edge that the quiet time allows after a ring reset
  task automatic ring_access_after_reset(string where);
    ring_request request;
    request = new(1'b1, 3'd0, HEIGHT_ADDRESS, 16'(source.pick(8192) + 8));
    ring_frame(request);
    if (request.state != NODE_ACTIVE || ring_high_edges_log[request.header_edge % 64] != 5)
      fail($sformatf("%s: bench sent the first frame at the wrong edge", where));
    finish_write(request, BUSY_UNSURE, core_reset_falls, ring_reset_falls);
    if (!request.done)
      fail($sformatf("%s: first write after the ring reset was not done", where));
  endtask

  // A short picture shows that the core and the settings still work
  task automatic tiny_picture_check(string where, logic [1:0] picture);
    int keys [$];
    int mark;
    if (model.commit_queue.size() == 0)
      commit_settings(source.random_settings(8, 8));
    if (model.commit_queue.size() == 0 || model.commit_queue[0].width != 8 || model.commit_queue[0].height != 8) begin
      fail($sformatf("%s: no 8 x 8 commit pending for the check picture", where));
    end else begin
      mark = model.seen_keys.size();
      queue_picture(8, 8, picture, model.commit_queue[0]);
      keys.push_back(record_key(picture, 0, 0, 0, 0));
      keys.push_back(record_key(picture, 0, 0, 1, 0));
      wait_quiet(3000);
      check_keys(where, keys, mark);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Tests

  task automatic run_workload();
    settings_set settings;
    int first_gap;
    int second_gap;
    watchdog_ns = 60000.0;
    power_up();
    settings = source.random_settings(256, 64);
    commit_settings(settings);
    set_handshakes(100, 100, 100);
    queue_picture(256, 64, 2'd1, settings);
    wait_quiet(30000);

    if (model.ctu_start_cycles.size() != 4) begin
      fail($sformatf("%0d CTUs started, expected 4", model.ctu_start_cycles.size()));
    end else begin
      first_gap = model.ctu_start_cycles[2] - model.ctu_start_cycles[1];
      second_gap = model.ctu_start_cycles[3] - model.ctu_start_cycles[2];
      $display("FIGURE ctu_cycles %0d", first_gap);
      if (first_gap > CTU_CYCLES || second_gap > CTU_CYCLES)
        fail($sformatf("a full CTU takes %0d and %0d cycles, more than %0d", first_gap, second_gap, CTU_CYCLES));
    end
    check_status("after the workload");
  endtask

  // Handshake rates change every few hundred cycles, with long stalls now and then
  bit stall_pattern_on = 1'b0;

  task automatic stall_pattern();
    int choice;
    while (stall_pattern_on) begin
      choice = source.pick(8);
      if (choice == 0)
        set_handshakes(100, 100, 0);
      else if (choice == 1)
        set_handshakes(0, source.pick_range(50, 100), 100);
      else if (choice == 2)
        set_handshakes(source.pick_range(50, 100), 0, 100);
      else if (choice == 3)
        set_handshakes(100, 100, 100);
      else
        set_handshakes(source.pick_range(20, 95), source.pick_range(20, 95), source.pick_range(10, 95));
      wait_core_cycles(source.pick_range(50, 700));
    end
    set_handshakes(100, 100, 100);
  endtask

  task automatic run_stalls();
    settings_set settings;
    int sizes [7][2];
    int choice;
    logic [15:0] value;
    bit done;
    watchdog_ns = 200000.0;
    sizes = '{'{136, 72}, '{72, 40}, '{24, 72}, '{200, 16}, '{64, 64}, '{8, 8}, '{80, 24}};
    power_up();
    stall_pattern_on = 1'b1;
    fork
      stall_pattern();
    join_none
    for (int p = 0; p < 5; p++) begin
      choice = (p == 0) ? 0 : 1 + source.pick(6);
      settings = source.random_settings(sizes[choice][0], sizes[choice][1]);
      commit_settings(settings, 4000);
      queue_picture(settings.width, settings.height, 2'(p + seed), settings);

      // Register traffic while the core works
      register_read(WIDTH_ADDRESS, value);
      register_read(STATUS_ADDRESS, value);
      register_read(7'h05, value);
      register_read(COEF_ADDRESS + 7'd11, value);
      register_read(7'h7F, value);
      register_write(7'h05, 16'(source.next()), done);
      register_read(7'h05, value);
    end
    while (luma_queue.size() > 0 || chroma_queue.size() > 0)
      @(core_sampled);
    stall_pattern_on = 1'b0;
    wait_quiet(120000);
    check_status("after stalled pictures");
  endtask

  task automatic run_queue();
    settings_set settings;
    int luma_before;
    int chroma_before;
    int waited;
    watchdog_ns = 60000.0;
    power_up();
    settings = source.random_settings(16, 768);
    commit_settings(settings);
    stats_hold = 1'b1;
    set_handshakes(100, 100, 100);
    queue_picture(16, 768, 2'd2, settings);

    // Six records of each component fill the queue, then chroma and luma stall
    waited = 0;
    while (model.blocks_completed[1] < 6 && waited < 20000) begin
      @(core_sampled);
      waited++;
    end
    wait_core_cycles(1500);
    luma_before = luma_accepted;
    chroma_before = chroma_accepted;
    wait_core_cycles(1000);
    if (model.blocks_completed[1] != 6 || model.blocks_completed[0] < 6 || model.blocks_completed[0] > 7)
      fail($sformatf("with the DMA stalled %0d Cb and %0d Cr blocks were taken, expected 6 or 7 and 6",
                     model.blocks_completed[0], model.blocks_completed[1]));
    if (luma_accepted != luma_before || chroma_accepted != chroma_before)
      fail("inputs still move with the record queue full");
    if (stats_accepted != 0)
      fail("words left while the DMA was stalled");

    // Release, slowly at first
    stats_hold = 1'b0;
    set_handshakes(100, 100, 35);
    wait_core_cycles(1500);
    set_handshakes(100, 100, 100);
    wait_quiet(20000);
    if (model.blocks_completed[1] != 12)
      fail($sformatf("%0d CTUs processed, expected 12", model.blocks_completed[1]));
    check_status("after the queue drained");
  endtask

  task automatic run_geometry();
    settings_set first_settings;
    settings_set second_settings;
    int keys [$];
    watchdog_ns = 500000.0;
    power_up();
    first_settings = source.random_settings(720, 480);
    second_settings = source.random_settings(72, 72);
    commit_settings(first_settings);
    set_handshakes(100, 100, 100);
    queue_picture(720, 480, 2'd3, first_settings);
    commit_settings(second_settings, 8000);
    queue_picture(72, 72, 2'd0, second_settings);
    picture_keys(keys, 3, 720, 480);
    picture_keys(keys, 0, 72, 72);
    wait_quiet(450000);
    check_keys("720 x 480 and 72 x 72", keys, 0);
    check_status("after partial CTUs");
  endtask

  task automatic run_boundary();
    settings_set settings;
    int keys [$];
    int sizes [3][2];
    int last_chroma;
    int waited;
    watchdog_ns = 80000.0;
    sizes = '{'{128, 112}, '{128, 128}, '{72, 72}};
    power_up();
    set_handshakes(100, 100, 100);
    for (int p = 0; p < 3; p++) begin
      settings = source.random_settings(sizes[p][0], sizes[p][1]);
      commit_settings(settings, 4000);
      queue_picture(sizes[p][0], sizes[p][1], 2'(p), settings);
      picture_keys(keys, p, sizes[p][0], sizes[p][1]);
    end

    // Inputs go idle after the last beat, and every record must still leave
    while (chroma_queue.size() > 0 || chroma_valid)
      @(core_sampled);
    last_chroma = core_cycle;
    waited = 0;
    while (!model.idle(1'b0) && waited < 2000) begin
      @(core_sampled);
      waited++;
    end
    if (waited >= 2000)
      fail("the last records do not leave with idle inputs");
    else
      $display("last record left %0d cycles after the last chroma beat", core_cycle - last_chroma);
    wait_quiet(1000);
    check_keys("virtual boundary pictures", keys, 0);
    check_status("after the boundary pictures");
  endtask

  task automatic run_commit();
    settings_set settings [5];
    settings_set tiny;
    int first_luma_beats;
    int first_chroma_beats;
    int waited;
    int keys [$];
    bit done;
    bit taken_before;
    logic [15:0] value;
    logic [15:0] mask;
    ring_request commit_request;
    ring_request width_request;
    ring_request reader;
    busy_state_t busy_before;
    watchdog_ns = 150000.0;
    power_up();
    set_handshakes(100, 100, 100);

    // A commit lands between luma_first and chroma_first, and the size changes
    settings[0] = source.random_settings(128, 128);
    settings[1] = source.random_settings(72, 72);
    commit_settings(settings[0]);
    source.generate_picture(128, 128, 2'd0, settings[0]);
    first_luma_beats = source.luma.size();
    first_chroma_beats = source.chroma.size();
    send_luma(0, source.luma.size());
    send_chroma(0, source.chroma.size());
    queue_picture(72, 72, 2'd1, settings[1]);
    picture_keys(keys, 0, 128, 128);
    picture_keys(keys, 1, 72, 72);
    waited = 0;
    while (luma_accepted < first_luma_beats && waited < 30000) begin
      @(core_sampled);
      waited++;
    end
    wait_core_cycles(300);
    if (luma_accepted > first_luma_beats + 2)
      fail($sformatf("luma took %0d beats of a picture with no commit pending", luma_accepted - first_luma_beats));
    if (chroma_accepted >= first_chroma_beats)
      fail("bench timing: chroma finished before the commit");
    commit_settings(settings[1]);

    // A commit waits behind a pending one, and writes are refused until a picture takes the pending one
    settings[2] = source.random_settings(72, 72);
    settings[3] = source.random_settings(64, 8);
    settings[4] = source.random_settings(8, 8);
    commit_settings(settings[2], 4000);
    queue_picture(72, 72, 2'd2, settings[2]);
    picture_keys(keys, 2, 72, 72);
    queue_picture(64, 8, 2'd3, settings[3]);
    picture_keys(keys, 3, 64, 8);
    queue_picture(8, 8, 2'd0, settings[4]);
    picture_keys(keys, 0, 8, 8);
    commit_settings(settings[3], 4000);
    if (model.busy_state() != BUSY_SET)
      fail("bench timing: the fourth commit is not waiting");
    for (int i = 0; i < 3; i++) begin
      register_write(WIDTH_ADDRESS, 16'(settings[4].width), done);
      register_write(COMMIT_ADDRESS, 16'h0001, done);
    end
    check_status("with a commit waiting", 1'b0);
    commit_settings(settings[4], 8000);
    wait_quiet(80000);
    check_keys("pictures around commits", keys, 0);
    check_status("after the commit sequence");
    clear_sticky_bits();

    // A staging write in each ring cycle after COMMIT
    taken_before = 1'b0;
    write_retry(WIDTH_ADDRESS, 16'd8);
    write_retry(HEIGHT_ADDRESS, 16'd8);
    for (int gap = 0; gap < 10; gap++) begin
      write_retry(COEF_ADDRESS + 7'(8 * source.pick(2) + 2 * source.pick(model.candidate_count) + source.pick(2)),
                  16'(source.next()));
      tiny = model.staging_snapshot();
      commit_request = new(1'b1, 3'd0, COMMIT_ADDRESS, 16'h0001);
      width_request = new(1'b1, 3'd0, WIDTH_ADDRESS, 16'd16);
      width_request.gap = gap;
      width_request.respect_quiet = 1'b0;
      commit_request.follower = width_request;
      busy_before = model.busy_state();
      ring_frame(commit_request);
      finish_write(commit_request, busy_before, core_reset_falls, ring_reset_falls);
      if (!commit_request.done)
        fail("COMMIT refused with no commit busy");
      finish_write(width_request, model.busy_state(), core_reset_falls, ring_reset_falls);
      if (taken_before && !width_request.done)
        fail($sformatf("staging write refused %0d cycles after COMMIT, though taken at fewer", gap + 5));
      taken_before |= width_request.done;
      $display("staging write %0d ring cycles after COMMIT: %s", gap + 5, width_request.done ? "taken" : "refused");
      register_read(WIDTH_ADDRESS, value);
      queue_picture(8, 8, 2'(gap + 1), tiny);
      wait_quiet(3000);
      check_status("after a staging write during a commit");
      clear_sticky_bits();
      write_retry(WIDTH_ADDRESS, 16'd8);
    end

    // A header before byte 4 abandons the frame
    for (int length = 2; length < 5; length++) begin
      commit_request = new(1'b1, 3'd0, WIDTH_ADDRESS, 16'd200);
      commit_request.length = length;
      reader = new(1'b0, 3'd0, WIDTH_ADDRESS, 16'(source.next()));
      reader.respect_quiet = 1'b0;
      commit_request.follower = reader;
      ring_frame(commit_request);
      value = model.register_value(WIDTH_ADDRESS, mask);
      if (!reader.done || ((reader.value ^ value) & mask) != 0)
        fail($sformatf("a write abandoned after %0d bytes changed WIDTH to %h", length, reader.value));
    end
    check_status("after abandoned frames");
  endtask

  // Pictures of 192 x 16 have three CTUs, so luma can hold two while chroma works on one
  localparam int FRAMING_WIDTH = 192;
  localparam int FRAMING_HEIGHT = 16;

  task automatic framing_scenario_end(string where, int keys [$], int mark, bit luma_error, bit chroma_error);
    wait_quiet(30000);
    check_keys(where, keys, mark);
    if (model.sticky_luma != luma_error || model.sticky_chroma != chroma_error)
      fail($sformatf("%s: model framing bits %0d %0d, expected %0d %0d", where, model.sticky_luma,
                     model.sticky_chroma, luma_error, chroma_error));
    check_status(where);
    clear_sticky_bits();
  endtask

  function automatic void framing_keys(ref int keys [$], input int picture, input int first_ctu, input int last_ctu,
                                       input int framing_ctu = -1);
    for (int c = first_ctu; c <= last_ctu; c++)
      for (int component = 0; component < 2; component++)
        keys.push_back(record_key(picture, c, 0, component, c == framing_ctu));
  endfunction

  task automatic run_framing();
    settings_set settings;
    settings_set next_settings;
    int keys [$];
    int mark;
    int ctu_beats;
    int waited;
    luma_beat_t luma_held [$];
    chroma_beat_t chroma_held [$];
    watchdog_ns = 250000.0;
    power_up();
    set_handshakes(100, 100, 100);

    // Early luma_first: CTU 1 of picture 0 is cut short by picture 1
    mark = model.seen_keys.size();
    keys.delete();
    settings = source.random_settings(FRAMING_WIDTH, FRAMING_HEIGHT);
    next_settings = source.random_settings(FRAMING_WIDTH, FRAMING_HEIGHT);
    commit_settings(settings);
    commit_settings(next_settings);
    source.generate_picture(FRAMING_WIDTH, FRAMING_HEIGHT, 2'd0, settings);
    send_luma(0, source.luma_ctu[1] + 50);
    send_chroma(0, source.chroma.size());
    queue_picture(FRAMING_WIDTH, FRAMING_HEIGHT, 2'd1, next_settings);
    framing_keys(keys, 0, 0, 0);
    framing_keys(keys, 1, 0, 2);
    framing_scenario_end("early luma_first", keys, mark, 1'b1, 1'b1);

    // Missing luma_first: picture 2 is dropped, and picture 3 takes its commit
    mark = model.seen_keys.size();
    keys.delete();
    commit_settings(settings);
    source.generate_picture(FRAMING_WIDTH, FRAMING_HEIGHT, 2'd2, settings);
    source.luma[0].first = 1'b0;
    send_luma(0, source.luma.size());
    send_chroma(0, source.chroma.size());
    queue_picture(FRAMING_WIDTH, FRAMING_HEIGHT, 2'd3, settings);
    framing_keys(keys, 3, 0, 2);
    framing_scenario_end("missing luma_first", keys, mark, 1'b1, 1'b1);

    // Late luma_first: the picture starts a beat late, so the next picture cuts its last CTU
    mark = model.seen_keys.size();
    keys.delete();
    commit_settings(settings);
    commit_settings(next_settings);
    source.generate_picture(FRAMING_WIDTH, FRAMING_HEIGHT, 2'd0, settings);
    source.luma[0].first = 1'b0;
    source.luma[1].first = 1'b1;
    send_luma(0, source.luma.size());
    send_chroma(0, source.chroma.size());
    queue_picture(FRAMING_WIDTH, FRAMING_HEIGHT, 2'd1, next_settings);
    framing_keys(keys, 0, 0, 1);
    framing_keys(keys, 1, 0, 2);
    framing_scenario_end("late luma_first", keys, mark, 1'b1, 1'b1);

    // Early chroma_first inside the Cb block of CTU 1
    mark = model.seen_keys.size();
    keys.delete();
    commit_settings(settings);
    commit_settings(next_settings);
    source.generate_picture(FRAMING_WIDTH, FRAMING_HEIGHT, 2'd2, settings);
    source.chroma[source.chroma_ctu[1] + 20].first = 1'b1;
    send_luma(0, source.luma.size());
    send_chroma(0, source.chroma.size());
    queue_picture(FRAMING_WIDTH, FRAMING_HEIGHT, 2'd3, next_settings);
    framing_keys(keys, 2, 0, 1, 1);
    framing_keys(keys, 3, 0, 2);
    framing_scenario_end("early chroma_first in a Cb block", keys, mark, 1'b0, 1'b1);

    // Early chroma_first inside the Cr block of CTU 0
    mark = model.seen_keys.size();
    keys.delete();
    commit_settings(settings);
    commit_settings(next_settings);
    source.generate_picture(FRAMING_WIDTH, FRAMING_HEIGHT, 2'd0, settings);
    ctu_beats = source.chroma_ctu[1] - source.chroma_ctu[0];
    source.chroma[ctu_beats / 2 + 3].first = 1'b1;
    send_luma(0, source.luma.size());
    send_chroma(0, source.chroma.size());
    queue_picture(FRAMING_WIDTH, FRAMING_HEIGHT, 2'd1, next_settings);
    keys.push_back(record_key(0, 0, 0, 0, 0));
    keys.push_back(record_key(0, 0, 0, 1, 1));
    framing_keys(keys, 1, 0, 2);
    framing_scenario_end("early chroma_first in a Cr block", keys, mark, 1'b0, 1'b1);

    // Late chroma_first: the blocks shift by a beat, the next picture's chroma_first ends the last CTU,
    // and its luma is discarded when the third picture comes
    mark = model.seen_keys.size();
    keys.delete();
    commit_settings(settings);
    commit_settings(next_settings);
    source.generate_picture(FRAMING_WIDTH, FRAMING_HEIGHT, 2'd2, settings);
    source.chroma[0].first = 1'b0;
    source.chroma[1].first = 1'b1;
    send_luma(0, source.luma.size());
    send_chroma(0, source.chroma.size());
    queue_picture(FRAMING_WIDTH, FRAMING_HEIGHT, 2'd3, next_settings);
    commit_settings(settings, 4000);
    queue_picture(FRAMING_WIDTH, FRAMING_HEIGHT, 2'd0, settings);
    framing_keys(keys, 2, 0, 1);
    keys.push_back(record_key(2, 2, 0, 0, 0));
    keys.push_back(record_key(2, 2, 0, 1, 1));
    framing_keys(keys, 0, 0, 2);
    framing_scenario_end("late chroma_first", keys, mark, 1'b0, 1'b1);

    // Missing chroma_first: the luma of picture 2 turns out older and is discarded
    mark = model.seen_keys.size();
    keys.delete();
    commit_settings(settings);
    commit_settings(next_settings);
    source.generate_picture(FRAMING_WIDTH, FRAMING_HEIGHT, 2'd2, settings);
    source.chroma[0].first = 1'b0;
    send_luma(0, source.luma.size());
    send_chroma(0, source.chroma.size());
    queue_picture(FRAMING_WIDTH, FRAMING_HEIGHT, 2'd3, next_settings);
    framing_keys(keys, 3, 0, 2);
    framing_scenario_end("missing chroma_first", keys, mark, 1'b0, 1'b1);

    // Chroma older: a stale chroma picture 3 meets luma picture 0
    mark = model.seen_keys.size();
    keys.delete();
    commit_settings(settings);
    source.generate_picture(FRAMING_WIDTH, FRAMING_HEIGHT, 2'd3, settings);
    send_chroma(0, source.chroma_ctu[1]);
    queue_picture(FRAMING_WIDTH, FRAMING_HEIGHT, 2'd0, settings);
    framing_keys(keys, 0, 0, 2);
    framing_scenario_end("chroma older", keys, mark, 1'b0, 1'b1);

    // Luma older: luma picture 2 meets chroma picture 0, then luma picture 0 arrives
    mark = model.seen_keys.size();
    keys.delete();
    commit_settings(settings);
    commit_settings(next_settings);
    source.generate_picture(FRAMING_WIDTH, FRAMING_HEIGHT, 2'd2, settings);
    send_luma(0, source.luma.size());
    source.generate_picture(FRAMING_WIDTH, FRAMING_HEIGHT, 2'd0, next_settings);
    send_luma(0, source.luma.size());
    send_chroma(0, source.chroma.size());
    framing_keys(keys, 0, 0, 2);
    framing_scenario_end("luma older", keys, mark, 1'b0, 1'b1);

    // Chroma restarts at a CTU start while two CTUs are stored
    mark = model.seen_keys.size();
    keys.delete();
    commit_settings(settings);
    commit_settings(next_settings);
    source.generate_picture(FRAMING_WIDTH, FRAMING_HEIGHT, 2'd1, settings);
    send_luma(0, source.luma.size());
    send_chroma(0, source.chroma_ctu[1]);
    source.generate_picture(FRAMING_WIDTH, FRAMING_HEIGHT, 2'd2, next_settings);
    luma_held = source.luma;
    chroma_held = source.chroma;
    waited = 0;
    while ((chroma_queue.size() > 0 || model.chroma_ctu != null || model.stored_ctus.size() < 2) && waited < 20000) begin
      @(core_sampled);
      waited++;
    end
    wait_core_cycles(200);
    if (model.stored_ctus.size() != 2)
      fail($sformatf("bench timing: %0d CTUs stored before the chroma restart", model.stored_ctus.size()));
    foreach (luma_held[i])
      luma_queue.push_back(luma_held[i]);
    foreach (chroma_held[i])
      chroma_queue.push_back(chroma_held[i]);
    framing_keys(keys, 1, 0, 0);
    framing_keys(keys, 2, 0, 2);
    framing_scenario_end("chroma_first with two CTUs stored", keys, mark, 1'b0, 1'b1);
  endtask

  // A picture cut short by an early luma_first never uses its settings set, so the next picture takes
  // that set while the other one still belongs to a stored CTU
  localparam int FREESET_STALL_CYCLES = 2000;

  settings_set freeset_commits [$];
  bit freeset_commits_done;

  task automatic freeset_commit_in_turn();
    while (freeset_commits.size() > 0)
      commit_settings(freeset_commits.pop_front(), 8000);
    freeset_commits_done = 1'b1;
  endtask

  task automatic freeset_pass(int cut_beats);
    settings_set settings [4];
    int sizes [4][2];
    chroma_beat_t chroma_held [$];
    int keys [$];
    int mark;
    int luma_base;
    int commit_base;
    int cr_base;
    int picture2_beats;
    int expected_beats;
    int taken;
    int quiet;
    int waited;
    string where;
    where = $sformatf("picture 1 cut after %0d beats", cut_beats);
    sizes = '{'{128, 16}, '{64, 24}, '{64, 16}, '{64, 16}};
    for (int p = 0; p < 4; p++)
      settings[p] = source.random_settings(sizes[p][0], sizes[p][1]);
    mark = model.seen_keys.size();
    luma_base = luma_accepted;
    commit_base = model.commit_count;
    cr_base = model.blocks_completed[1];
    commit_settings(settings[0], 4000);

    // Luma of pictures 0 to 3 with picture 1 cut short, chroma of picture 0's CTU 0 only
    source.generate_picture(sizes[0][0], sizes[0][1], 2'd0, settings[0]);
    send_luma(0, source.luma.size());
    send_chroma(0, source.chroma_ctu[1]);
    for (int i = source.chroma_ctu[1]; i < source.chroma.size(); i++)
      chroma_held.push_back(source.chroma[i]);
    expected_beats = source.luma.size() + cut_beats;
    source.generate_picture(sizes[1][0], sizes[1][1], 2'd1, settings[1]);
    send_luma(0, cut_beats);
    for (int p = 2; p < 4; p++) begin
      source.generate_picture(sizes[p][0], sizes[p][1], 2'(p), settings[p]);
      send_luma(0, source.luma.size());
      foreach (source.chroma[i])
        chroma_held.push_back(source.chroma[i]);
      if (p == 2)
        picture2_beats = source.luma.size();
    end
    expected_beats += picture2_beats;

    // Commits of pictures 1 to 3, each repeated while refused
    freeset_commits_done = 1'b0;
    for (int p = 1; p < 4; p++)
      freeset_commits.push_back(settings[p]);
    fork
      freeset_commit_in_turn();
    join_none

    // Once picture 2's commit is made and picture 0's CTU 0 has left, nothing holds luma back but the stores
    waited = 0;
    while (!(model.commit_count >= commit_base + 3 && model.blocks_completed[1] > cr_base) && waited < 20000) begin
      @(core_sampled);
      waited++;
    end
    if (waited >= 20000)
      fail($sformatf("bench timing: %s, picture 2's commit or picture 0's CTU 0 not done", where));

    // Luma runs until it has been still for the stall window
    taken = luma_accepted;
    quiet = 0;
    while (quiet < FREESET_STALL_CYCLES) begin
      @(core_sampled);
      quiet++;
      if (luma_accepted != taken) begin
        taken = luma_accepted;
        quiet = 0;
      end
    end

    taken = luma_accepted - luma_base;
    if (model.stored_ctus.size() == 0 || model.stored_ctus[0].picture != 2'd0 || model.stored_ctus[0].column != 1)
      fail($sformatf("bench timing: %s, CTU 1 of picture 0 is not the oldest stored CTU", where));
    if (taken < expected_beats)
      fail($sformatf("%s: luma stalls after %0d of %0d beats (%0d of picture 2's %0d) %s", where, taken,
                     expected_beats, taken - expected_beats + picture2_beats, picture2_beats,
                     "while CTU 1 of picture 0 waits for its chroma, with a CTU store and a settings set free"));
    else if (taken > expected_beats + 2)
      fail($sformatf("%s: luma took %0d beats of picture 3 with both CTU stores full", where, taken - expected_beats));
    else
      $display("%s: luma took all of picture 2 and %0d beats of picture 3, then stayed still for %0d cycles", where,
               taken - expected_beats, FREESET_STALL_CYCLES);

    // Chroma of picture 0's CTU 1 and of pictures 2 and 3 lets every record leave
    foreach (chroma_held[i])
      chroma_queue.push_back(chroma_held[i]);
    while (!freeset_commits_done)
      @(core_sampled);
    framing_keys(keys, 0, 0, 1);
    framing_keys(keys, 2, 0, 0);
    framing_keys(keys, 3, 0, 0);
    framing_scenario_end(where, keys, mark, 1'b1, 1'b0);
  endtask

  task automatic run_freeset();
    watchdog_ns = 60000.0;
    power_up();
    set_handshakes(100, 100, 100);
    freeset_pass(1);
    freeset_pass(200);
    freeset_pass(383);
  endtask

  // Records before a core reset may or may not leave, so only the tail is compared
  task automatic check_keys_tail(string where, int expected [$], int mark, int tail);
    int count;
    count = model.seen_keys.size() - mark;
    if (count < tail || count > expected.size()) begin
      fail($sformatf("%s: %0d records", where, count));
    end else begin
      for (int i = 0; i < tail; i++) begin
        if (model.seen_keys[model.seen_keys.size() - tail + i] != expected[expected.size() - tail + i])
          fail($sformatf("%s: record key %h, expected %h", where, model.seen_keys[model.seen_keys.size() - tail + i],
                         expected[expected.size() - tail + i]));
      end
    end
  endtask

  task automatic run_resets();
    settings_set settings;
    settings_set check_settings;
    logic [15:0] value;
    ring_request request;
    ring_request hop_one;
    int keys [$];
    int mark;
    int waited;
    int first_chroma;
    watchdog_ns = 250000.0;
    power_up();
    set_handshakes(100, 100, 100);

    // Core reset in mid-traffic, with beats offered when it ends
    settings = source.random_settings(136, 16);
    commit_settings(settings);
    queue_picture(136, 16, 2'd0, settings);
    first_chroma = source.chroma.size();
    commit_settings(settings);
    queue_picture(136, 16, 2'd1, settings);
    set_handshakes(70, 70, 60);
    while (chroma_accepted < first_chroma + 40)
      @(core_sampled);
    set_handshakes(100, 100, 100);
    core_reset_pulse(9, 0.61);
    wait_core_cycles(12);
    check_first_transfers("core reset in mid-traffic");
    flush_inputs();
    resynchronize();
    wait_quiet(3000);
    mark = model.seen_keys.size();
    keys.delete();
    commit_settings(settings);
    queue_picture(136, 16, 2'd2, settings);
    picture_keys(keys, 2, 136, 16);
    wait_quiet(20000);
    check_keys("after a core reset", keys, mark);
    check_status("after a core reset");

    // Ring reset in mid-traffic: the core goes on and the staging registers clear
    mark = model.seen_keys.size();
    keys.delete();
    commit_settings(settings);
    queue_picture(136, 16, 2'd3, settings);
    picture_keys(keys, 3, 136, 16);
    set_handshakes(80, 80, 70);
    while (chroma_queue.size() > source.chroma.size() / 2)
      @(core_sampled);
    fork
      ring_reset_pulse(12);
      begin
        // Frames while the node is in reset are passed on and not executed
        wait_ring_cycles(4);
        hop_one = new(1'b0, 3'd1, WIDTH_ADDRESS, 16'h1234);
        hop_one.respect_quiet = 1'b0;
        request = new(1'b1, 3'd0, WIDTH_ADDRESS, 16'd64);
        request.respect_quiet = 1'b0;
        hop_one.follower = request;
        ring_frame(hop_one);
        if (hop_one.state != NODE_RESET || request.state != NODE_RESET)
          fail("bench timing: the frames missed the ring reset");
      end
    join
    ring_access_after_reset("ring reset in mid-traffic");
    register_read(WIDTH_ADDRESS, value);
    register_read(COEF_ADDRESS + 7'd3, value);
    set_handshakes(100, 100, 100);
    wait_quiet(20000);
    check_keys("across a ring reset", keys, mark);
    check_status("after a ring reset");

    // A hop 1 frame passes an active node unexecuted
    request = new(1'b1, 3'd1, HEIGHT_ADDRESS, 16'd24);
    ring_frame(request);
    register_read(HEIGHT_ADDRESS, value);

    // Core reset across the COMMIT write: busy is still set when the core leaves reset
    check_settings = source.random_settings(8, 8);
    commit_settings(check_settings);
    queue_picture(8, 8, 2'd0, check_settings);
    wait_quiet(3000);
    for (int c = 0; c < 2; c++)
      for (int k = 0; k < model.candidate_count; k++)
        write_retry(COEF_ADDRESS + 7'(8 * c + 2 * k), 16'(source.next()));
    request = new(1'b1, 3'd0, COMMIT_ADDRESS, 16'h0001);
    ring_jobs.push_back(request);
    while (request.header_edge < 0 || ring_cycle < request.header_edge + 2)
      @(ring_sampled);
    core_reset_with_beats(26, 0.5);
    while (!request.complete)
      @(ring_sampled);
    finish_write(request, BUSY_UNSURE, core_reset_falls - 1, ring_reset_falls);
    resynchronize();
    if (model.commit_count != 1 || model.commit_queue.size() != 1)
      fail("a commit made during a core reset was not taken when the reset ended");
    mark = model.seen_keys.size();
    keys.delete();
    queue_picture(8, 8, 2'd1, model.last_commit_snapshot);
    keys.push_back(record_key(1, 0, 0, 0, 0));
    keys.push_back(record_key(1, 0, 0, 1, 0));
    wait_quiet(3000);
    check_keys("commit across a core reset", keys, mark);
    check_status("after a commit across a core reset");

    // Ring reset right after COMMIT
    for (int c = 0; c < 2; c++)
      write_retry(COEF_ADDRESS + 7'(8 * c + 1), 16'(source.pick(4096)));
    request = new(1'b1, 3'd0, COMMIT_ADDRESS, 16'h0001);
    ring_jobs.push_back(request);
    while (request.header_edge < 0 || ring_cycle < request.header_edge + 4)
      @(ring_sampled);
    ring_reset_pulse(5);
    while (!request.complete)
      @(ring_sampled);
    finish_write(request, BUSY_UNSURE, core_reset_falls, ring_reset_falls - 1);
    ring_access_after_reset("ring reset after COMMIT");
    resynchronize();
    check_status("after a ring reset during a commit");
    if (model.commit_queue.size() == 0) begin
      fail("a commit done before a ring reset was lost");
    end else begin
      mark = model.seen_keys.size();
      keys.delete();
      queue_picture(8, 8, 2'd2, model.commit_queue[0]);
      keys.push_back(record_key(2, 0, 0, 0, 0));
      keys.push_back(record_key(2, 0, 0, 1, 0));
      wait_quiet(3000);
      check_keys("commit across a ring reset", keys, mark);
    end

    // Core reset during a status read
    request = new(1'b0, 3'd0, STATUS_ADDRESS, 16'h0);
    ring_jobs.push_back(request);
    while (request.header_edge < 0 || ring_cycle < request.header_edge)
      @(ring_sampled);
    core_reset_with_beats(6, 0.2);
    while (!request.complete)
      @(ring_sampled);
    if (!request.done)
      fail("status read during a core reset was not done");
    resynchronize();
    check_status("after a core reset during a status read");

    // Ring reset during a status read
    request = new(1'b0, 3'd0, STATUS_ADDRESS, 16'h0);
    ring_jobs.push_back(request);
    while (request.header_edge < 0 || ring_cycle < request.header_edge + 1)
      @(ring_sampled);
    ring_reset_pulse(4);
    while (!request.complete)
      @(ring_sampled);
    ring_access_after_reset("ring reset during a status read");
    resynchronize();
    check_status("after a ring reset during a status read");

    // Core reset when luma has sent luma_first of the next picture and chroma is in the last CTU
    mark = model.seen_keys.size();
    keys.delete();
    settings = source.random_settings(136, 16);
    commit_settings(settings);
    queue_picture(136, 16, 2'd0, settings);
    source.generate_picture(136, 16, 2'd1, settings);
    send_luma(0, source.luma.size());
    send_chroma(0, source.chroma.size());
    commit_settings(settings, 4000);
    waited = 0;
    while (!(model.chroma_ctu != null && model.chroma_ctu.last && model.chroma_ctu.picture == 2'd0 &&
             model.luma_state == LUMA_IN_PICTURE && model.luma_picture == 2'd1) && waited < 20000) begin
      @(core_sampled);
      waited++;
    end
    if (waited >= 20000)
      fail("bench timing: never reached the last CTU with the next picture started");
    picture_keys(keys, 0, 136, 16);
    core_reset_pulse(8, 0.83);
    wait_core_cycles(12);
    check_first_transfers("core reset at a picture change");
    resynchronize();

    // Upstream goes on with picture 1, which is dropped, then restarts with picture 2
    commit_settings(settings);
    queue_picture(136, 16, 2'd2, settings);
    picture_keys(keys, 2, 136, 16);
    wait_quiet(30000);
    check_keys_tail("after a core reset at a picture change", keys, mark, 6);
    check_status("after a core reset at a picture change");
  endtask

  // Beats offered while the core is in reset, so one is ready in the first cycle after it
  task automatic core_reset_with_beats(input real cycles, input real phase);
    luma_beat_t luma_beat;
    chroma_beat_t chroma_beat;
    fork
      core_reset_pulse(cycles, phase);
      begin
        while (!(!rst_n && core_low_edges >= 4))
          @(core_sampled);
        for (int i = 0; i < 6; i++) begin
          luma_beat = '{cycle: 0, first: 1'b0, picture: 2'(i), data: {8'(source.next()), 32'(source.next())}};
          chroma_beat = '{cycle: 0, first: 1'b0, picture: 2'(i),
                          data: {16'(source.next()), 32'(source.next()), 32'(source.next())}};
          luma_queue.push_back(luma_beat);
          chroma_queue.push_back(chroma_beat);
        end
      end
    join
    wait_core_cycles(12);
    check_first_transfers("beats offered during a core reset");
  endtask

  task automatic both_resets_pulse(input int core_cycles, input int ring_cycles, input real core_delay_ns);
    fork
      begin
        #(core_delay_ns);
        core_reset_pulse(core_cycles, 0.37);
      end
      ring_reset_pulse(ring_cycles);
    join
  endtask

  // Core reset at each cycle offset across the end of a block, while its end mark is in the datapath
  localparam int SWEEP_SIZE = 16;
  localparam int SWEEP_BLOCK_BEATS = SWEEP_SIZE * SWEEP_SIZE / 16;
  localparam int SWEEP_EARLIEST = -6;
  localparam int SWEEP_LATEST = 30;

  task automatic block_end_reset_sweep(input int last_beat, input string where);
    settings_set settings;
    int keys [$];
    int mark;
    int base;
    int reference_cycle;
    int lag;
    logic [1:0] picture;

    // Beat timing without a reset, from the acceptance of the beat two before the last
    settings = source.random_settings(SWEEP_SIZE, SWEEP_SIZE);
    commit_settings(settings, 4000);
    mark = model.seen_keys.size();
    keys.delete();
    base = chroma_accepted;
    queue_picture(SWEEP_SIZE, SWEEP_SIZE, 2'd0, settings);
    picture_keys(keys, 0, SWEEP_SIZE, SWEEP_SIZE);
    while (chroma_accepted < base + last_beat - 1)
      @(core_sampled);
    reference_cycle = core_cycle;
    while (chroma_accepted <= base + last_beat)
      @(core_sampled);
    lag = core_cycle - reference_cycle;
    wait_quiet(5000);
    check_keys($sformatf("%s without a reset", where), keys, mark);
    if (lag + SWEEP_EARLIEST < 2) begin
      fail($sformatf("bench timing: %s, the last beat came only %0d cycles after the reference beat", where, lag));
      return;
    end

    for (int offset = SWEEP_EARLIEST; offset <= SWEEP_LATEST; offset++) begin
      settings = source.random_settings(SWEEP_SIZE, SWEEP_SIZE);
      commit_settings(settings, 4000);
      base = chroma_accepted;
      queue_picture(SWEEP_SIZE, SWEEP_SIZE, 2'(offset), settings);
      while (chroma_accepted < base + last_beat - 1)
        @(core_sampled);

      // The pin is first seen low at the offset from the edge that takes the last beat
      wait_core_cycles(lag + offset - 2);
      if ((chroma_accepted > base + last_beat) != (offset >= 2))
        fail($sformatf("bench timing: %s, reset at offset %0d missed the last beat", where, offset));
      core_reset_pulse(4, 0.3);
      flush_inputs();
      resynchronize();

      // Nothing of the cut picture may leave, and a fresh picture must be exact
      wait_quiet(5000);
      mark = model.seen_keys.size();
      keys.delete();
      picture = 2'(offset + 1);
      commit_settings(settings, 4000);
      queue_picture(SWEEP_SIZE, SWEEP_SIZE, picture, settings);
      picture_keys(keys, picture, SWEEP_SIZE, SWEEP_SIZE);
      wait_quiet(5000);
      check_keys($sformatf("%s, reset at offset %0d", where, offset), keys, mark);
      check_status($sformatf("%s, reset at offset %0d", where, offset));
    end
    $display("%s: core resets from %0d to %0d cycles around the last beat, %0d cycles after the reference beat",
             where, SWEEP_EARLIEST, SWEEP_LATEST, lag);
  endtask

  task automatic run_minreset();
    ring_request request;
    settings_set settings;
    logic [1:0] picture;
    int offset;
    int taken;
    watchdog_ns = 500000.0;
    power_up();

    // Each reset at its minimum length, alone and together, from a random state
    for (int i = 0; i < 6; i++) begin
      settings = source.random_settings(8 * source.pick_range(2, 12), 8 * source.pick_range(1, 6));
      commit_settings(settings, 4000);
      set_handshakes(source.pick_range(40, 100), source.pick_range(40, 100), source.pick_range(30, 100));
      queue_picture(settings.width, settings.height, 2'(i), settings);
      wait_core_cycles(source.pick_range(50, 1500));
      case (i % 3)
        0: core_reset_pulse(4, 0.05 + 0.1 * source.pick(10));
        1: ring_reset_pulse(4);
        default: both_resets_pulse(4, 4, 0.7 * source.pick(20));
      endcase
      if (i % 3 == 1)
        ring_access_after_reset("minimum ring reset");
      resynchronize();

      // A picture whose luma_first comes after the core reset needs its commit again
      if (i % 3 != 1 && luma_first_ahead())
        commit_settings(settings, 4000);
      set_handshakes(100, 100, 100);
      wait_quiet(20000, 1'b1);

      // A chroma_first left waiting for its luma is older than the check picture
      picture = 2'(i + 2);
      if (model.chroma_events.size() > 0 && model.chroma_events[0].first)
        picture = model.chroma_events[0].picture + 2'd1;
      tiny_picture_check("after minimum resets", picture);
      check_status("after minimum resets");
      clear_sticky_bits();
    end

    // Core reset in each core cycle of a commit transfer
    commit_settings(source.random_settings(8, 8));
    tiny_picture_check("before the commit sweep", 2'd0);
    taken = 0;
    for (offset = 0; offset < 84; offset++) begin
      request = new(1'b1, 3'd0, COMMIT_ADDRESS, 16'h0001);
      ring_jobs.push_back(request);
      while (request.header_edge < 0 || ring_cycle < request.header_edge + 3)
        @(ring_sampled);
      #(period_ns * offset);
      core_reset_pulse(4, 0.25);
      while (!request.complete)
        @(ring_sampled);
      finish_write(request, BUSY_UNSURE, core_reset_falls - 1, ring_reset_falls);
      resynchronize();
      taken += (model.commit_count > 0);
      if (offset % 16 == 0)
        tiny_picture_check("commit sweep with core resets", 2'(offset / 16));
    end
    check_status("after the commit sweep with core resets");
    $display("core reset sweep over a commit: taken at %0d of 84 offsets", taken);

    // Both resets across a commit transfer
    for (offset = 0; offset < 60; offset += 3) begin
      write_retry(WIDTH_ADDRESS, 16'd8);
      write_retry(HEIGHT_ADDRESS, 16'd8);
      request = new(1'b1, 3'd0, COMMIT_ADDRESS, 16'h0001);
      ring_jobs.push_back(request);
      while (request.header_edge < 0 || ring_cycle < request.header_edge + 2)
        @(ring_sampled);
      both_resets_pulse(4, 4, period_ns * offset);
      while (!request.complete)
        @(ring_sampled);
      finish_write(request, BUSY_UNSURE, core_reset_falls - 1, ring_reset_falls - 1);
      resynchronize();
      if (offset % 15 == 0 || model.commit_queue.size() > 0)
        tiny_picture_check("commit sweep with both resets", 2'(offset));
    end
    check_status("after the commit sweep with both resets");

    // Ring reset in each ring cycle of a commit transfer
    for (offset = 0; offset < 12; offset++) begin
      write_retry(WIDTH_ADDRESS, 16'd8);
      write_retry(HEIGHT_ADDRESS, 16'd8);
      request = new(1'b1, 3'd0, COMMIT_ADDRESS, 16'h0001);
      ring_jobs.push_back(request);
      while (request.header_edge < 0 || ring_cycle < request.header_edge + offset - 2)
        @(ring_sampled);
      ring_reset_pulse(4);
      while (!request.complete)
        @(ring_sampled);
      finish_write(request, BUSY_UNSURE, core_reset_falls, ring_reset_falls - 1);
      resynchronize();
      while (model.commit_queue.size() > 1)
        tiny_picture_check("drain in the commit sweep with ring resets", 2'd2);
      if (offset % 4 == 3 || model.commit_queue.size() > 0)
        tiny_picture_check("commit sweep with ring resets", 2'(offset));
    end
    check_status("after the commit sweep with ring resets");

    // Core reset in each core cycle of the status transfer, with a commit pending
    write_retry(WIDTH_ADDRESS, 16'd8);
    write_retry(HEIGHT_ADDRESS, 16'd8);
    for (offset = 0; offset < 105; offset++) begin
      write_retry(COMMIT_ADDRESS, 16'h0001);
      wait_ring_cycles(12);
      #(period_ns * offset);
      core_reset_pulse(4, 0.5);
      resynchronize();
      if (model.commit_count != 0)
        fail("a commit taken long before a core reset survived it");
    end
    check_status("after the status sweep with core resets");

    // Ring reset in each ring cycle of the status transfer
    commit_settings(source.random_settings(8, 8));
    for (offset = 0; offset < 10; offset++) begin
      wait_ring_cycles(offset);
      ring_reset_pulse(4);
      ring_access_after_reset("status sweep with ring resets");
      resynchronize();
      check_status("in the status sweep with ring resets");
    end
    tiny_picture_check("after the status sweep with ring resets", 2'd1);

    // Core reset while the last sample of a Cb block and of a Cr block is in flight
    set_handshakes(100, 100, 100);
    block_end_reset_sweep(SWEEP_BLOCK_BEATS - 1, "Cb block end");
    block_end_reset_sweep(2 * SWEEP_BLOCK_BEATS - 1, "Cr block end");
  endtask

  task automatic run_powerup();
    settings_set settings;
    int keys [$];
    watchdog_ns = 60000.0;
    settings = source.random_settings(72, 24);
    set_handshakes(100, 100, 100);
    queue_picture(72, 24, 2'd2, settings);
    picture_keys(keys, 2, 72, 24);
    power_up();

    // No commit yet: luma waits after its buffer, nothing leaves and nothing hangs
    wait_core_cycles(3000);
    if (luma_accepted > 2)
      fail($sformatf("luma took %0d beats before the first commit", luma_accepted));
    if (chroma_accepted > 2)
      fail($sformatf("chroma took %0d beats with no luma stored", chroma_accepted));
    if (stats_accepted != 0)
      fail("a record left before the first commit");
    check_status("before the first commit");
    commit_settings(settings);
    wait_quiet(20000);
    check_keys("picture offered before the first commit", keys, 0);
    check_status("after the first commit");
  endtask

  // ---------------------------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    source = new(seed);
    model = new;
    handshake_state = handshake_state ^ (32'(seed) * 32'h0019_660D);
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    fork
      begin
        #1;
        while ($realtime < watchdog_ns)
          #1000;
        fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
        conclude();
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "queue": run_queue();
      "geometry": run_geometry();
      "boundary": run_boundary();
      "commit": run_commit();
      "framing": run_framing();
      "freeset": run_freeset();
      "resets": run_resets();
      "minreset": run_minreset();
      "powerup": run_powerup();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    settle_model();
    if (model.stats_events.size() > 0)
      fail($sformatf("%0d record words match no block", model.stats_events.size()));
    if (model.expected_records.size() > 0 || model.current_record != null)
      fail($sformatf("%0d records never left", model.expected_records.size()));
    $display("%0d records compared, %0d with the header only, %0d core cycles", model.seen_keys.size(),
             model.header_only_records, core_cycle);
    conclude();
  end

endmodule
