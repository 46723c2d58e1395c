// Reference model of the statistics record of one chroma block
package ccalf_model_pkg;

  // CAND_FILTERS of the design runs from 2 to 4, so records are sized for 4
  localparam int MAX_CANDIDATES = 4;
  localparam int SUM_COUNT = 36;
  localparam int MAX_RECORD_WORDS = 19 + MAX_CANDIDATES / 2;
  localparam logic [15:0] RECORD_MARKER = 16'hCCA5;

  typedef logic [9:0] sample_t;
  typedef sample_t luma_ctu_t [64][64];
  typedef sample_t luma_column_t [64];
  typedef sample_t chroma_block_t [32][32];
  typedef logic [3:0] filter_codes_t [7];
  typedef filter_codes_t candidate_codes_t [MAX_CANDIDATES];
  typedef int differences_t [7];
  typedef logic [63:0] record_t [MAX_RECORD_WORDS];

  // Header fields that come from the CTU and the settings
  typedef struct packed {
    logic [7:0] settings_count;
    logic [1:0] picture;
    logic [6:0] ctu_column;
    logic [6:0] ctu_row;
    logic       component;
    logic       first_ctu;
    logic       last_ctu;
    logic       framing_error;
  } header_fields_t;

  function automatic int record_words(int candidate_count);
    return 19 + (candidate_count + 1) / 2;
  endfunction

  function automatic int coefficient_value(logic [3:0] code);
    int magnitude;
    if (code[2:0] == 3'd0)
      return 0;
    magnitude = 1 << (code[2:0] - 1);
    return code[3] ? -magnitude : magnitude;
  endfunction

  function automatic int clip(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // Luma row of diamond row offset (-1 to +2) for a chroma row
  function automatic int diamond_row(int chroma_row, int offset, int ctu_height);
    int row;
    row = 2 * chroma_row + offset;

    // ALF virtual boundary between rows 59 and 60
    if (ctu_height == 64) begin
      if (chroma_row == 29 && offset == 2)
        row = 59;
      if (chroma_row == 30 && offset != 0)
        row = 60;
    end

    return clip(row, 0, ctu_height - 1);
  endfunction

  function automatic int luma_at(const ref luma_ctu_t luma, const ref luma_column_t left_column,
                                 input bit picture_left_edge, input int row, input int column);
    if (column >= 0)
      return int'(luma[row][column]);
    if (picture_left_edge)
      return int'(luma[row][0]);
    return int'(left_column[row]);
  endfunction

  function automatic void diamond_differences(const ref luma_ctu_t luma, const ref luma_column_t left_column,
                                              input bit picture_left_edge, input int ctu_height,
                                              input int x, input int y, output differences_t differences);
    int row_above, row_center, row_below, row_below_two;
    int center;
    row_above = diamond_row(y, -1, ctu_height);
    row_center = diamond_row(y, 0, ctu_height);
    row_below = diamond_row(y, 1, ctu_height);
    row_below_two = diamond_row(y, 2, ctu_height);
    center = luma_at(luma, left_column, picture_left_edge, row_center, 2 * x);

    differences[0] = luma_at(luma, left_column, picture_left_edge, row_above, 2 * x) - center;
    differences[1] = luma_at(luma, left_column, picture_left_edge, row_center, 2 * x - 1) - center;
    differences[2] = luma_at(luma, left_column, picture_left_edge, row_center, 2 * x + 1) - center;
    differences[3] = luma_at(luma, left_column, picture_left_edge, row_below, 2 * x - 1) - center;
    differences[4] = luma_at(luma, left_column, picture_left_edge, row_below, 2 * x) - center;
    differences[5] = luma_at(luma, left_column, picture_left_edge, row_below, 2 * x + 1) - center;
    differences[6] = luma_at(luma, left_column, picture_left_edge, row_below_two, 2 * x) - center;
  endfunction

  // Clipped correction that one candidate adds to the ALF output
  function automatic int filter_offset(const ref differences_t differences, input filter_codes_t codes);
    int weighted_sum;
    weighted_sum = 0;
    for (int i = 0; i < 7; i++)
      weighted_sum += coefficient_value(codes[i]) * differences[i];
    return clip((weighted_sum + 64) >>> 7, -512, 511);
  endfunction

  function automatic logic [63:0] header_word(header_fields_t fields, int candidate_count, int best_index);
    logic [63:0] word;
    word = '0;
    word[63:48] = RECORD_MARKER;
    word[47:40] = 8'(record_words(candidate_count));
    word[39:32] = fields.settings_count;
    word[31:30] = fields.picture;
    word[29:23] = fields.ctu_column;
    word[22:16] = fields.ctu_row;
    word[15] = fields.component;
    word[14:12] = 3'(best_index);
    word[11] = fields.first_ctu;
    word[10] = fields.last_ctu;
    word[8] = fields.framing_error;
    return word;
  endfunction

  function automatic void block_record(const ref luma_ctu_t luma, const ref luma_column_t left_column,
                                      input int ctu_width, input int ctu_height,
                                      const ref chroma_block_t source, const ref chroma_block_t alf_output,
                                      input candidate_codes_t codes, input int candidate_count,
                                      input header_fields_t fields, output record_t record);
    logic [31:0] sums [SUM_COUNT];
    logic [31:0] errors [MAX_CANDIDATES];
    differences_t differences;
    bit picture_left_edge;
    int residual, term, filtered, error, best_index;
    logic [31:0] best_error;

    foreach (sums[i])
      sums[i] = '0;
    foreach (errors[k])
      errors[k] = '0;
    picture_left_edge = (fields.ctu_column == 0);

    // Accumulate over the block
    for (int y = 0; y < ctu_height / 2; y++) begin
      for (int x = 0; x < ctu_width / 2; x++) begin
        diamond_differences(luma, left_column, picture_left_edge, ctu_height, x, y, differences);
        residual = int'(source[y][x]) - int'(alf_output[y][x]);

        term = 0;
        for (int i = 0; i < 7; i++) begin
          for (int j = i; j < 7; j++) begin
            sums[term] += 32'(differences[i] * differences[j]);
            term++;
          end
        end
        for (int i = 0; i < 7; i++)
          sums[28 + i] += 32'(differences[i] * residual);
        sums[35] += 32'(residual * residual);

        for (int k = 0; k < candidate_count; k++) begin
          filtered = clip(int'(alf_output[y][x]) + filter_offset(differences, codes[k]), 0, 1023);
          error = int'(source[y][x]) - filtered;
          errors[k] += 32'(error * error);
        end
      end
    end

    // Best candidate, filter-off wins ties
    best_index = 0;
    best_error = sums[35];
    for (int k = 0; k < candidate_count; k++) begin
      if (errors[k] < best_error) begin
        best_index = k + 1;
        best_error = errors[k];
      end
    end

    // Words
    record[0] = header_word(fields, candidate_count, best_index);
    for (int k = 0; k < SUM_COUNT / 2; k++)
      record[1 + k] = {sums[2 * k + 1], sums[2 * k]};
    for (int k = 0; k < MAX_CANDIDATES / 2; k++) begin
      record[19 + k] = '0;
      if (2 * k < candidate_count)
        record[19 + k][31:0] = errors[2 * k];
      if (2 * k + 1 < candidate_count)
        record[19 + k][63:32] = errors[2 * k + 1];
    end
  endfunction

endpackage
