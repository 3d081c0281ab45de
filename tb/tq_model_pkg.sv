// ==============================================================
// tq_model_pkg.sv
// Bit-exact reference model of the search
// ==============================================================

package tq_model_pkg;

  // ============================================================
  // Constants
  // ============================================================

  localparam int unsigned COST_MAX     = 32'h00FF_FFFF;
  localparam int unsigned TABLE_WORDS  = 68;
  localparam int unsigned LINE_COLUMNS = 128;
  localparam int unsigned STATES       = 16;
  localparam int unsigned POSITIONS    = 16;

  // Branch classes
  localparam int CLASS_ZERO     = 0;
  localparam int CLASS_OPEN_T1  = 1;
  localparam int CLASS_OPEN_P1  = 2;
  localparam int CLASS_OPEN_P2  = 3;
  localparam int CLASS_OPEN3_P1 = 4;
  localparam int CLASS_OPEN3_P2 = 5;
  localparam int CLASS_P1_SELF  = 6;
  localparam int CLASS_P1_UP    = 7;
  localparam int CLASS_P2_SELF  = 8;
  localparam int CLASS_P2_UP    = 9;
  localparam int CLASS_P3_SELF  = 10;
  localparam int CLASSES        = 11;

  // Magnitude range, suffix length and code offset by class.
  // A maximum of 0 means no upper bound.
  localparam int unsigned CLASS_MIN    [CLASSES] = '{0, 1, 2, 4, 1, 4, 1, 4, 1, 7, 1};
  localparam int unsigned CLASS_MAX    [CLASSES] = '{0, 1, 3, 0, 3, 0, 3, 0, 6, 0, 0};
  localparam int unsigned CLASS_SUFFIX [CLASSES] = '{0, 0, 0, 0, 0, 0, 1, 1, 2, 2, 3};
  localparam int unsigned CLASS_OFFSET [CLASSES] = '{0, 0, 2, 2, 0, 0, 0, 0, 0, 0, 0};

  // Coeff_token lengths of ITU-T H.264 Table 9-5, by nC class,
  // TotalCoeff and TrailingOnes; 0 marks an impossible pair
  localparam int unsigned TOKEN_LENGTH [4][17][4] = '{
    '{'{ 1,  0,  0,  0}, '{ 6,  2,  0,  0}, '{ 8,  6,  3,  0}, '{ 9,  8,  7,  5},
      '{10,  9,  8,  6}, '{11, 10,  9,  7}, '{13, 11, 10,  8}, '{13, 13, 11,  9},
      '{13, 13, 13, 10}, '{14, 14, 13, 11}, '{14, 14, 14, 13}, '{15, 15, 14, 14},
      '{15, 15, 15, 14}, '{16, 15, 15, 15}, '{16, 16, 16, 15}, '{16, 16, 16, 16},
      '{16, 16, 16, 16}},
    '{'{ 2,  0,  0,  0}, '{ 6,  2,  0,  0}, '{ 6,  5,  3,  0}, '{ 7,  6,  6,  4},
      '{ 8,  6,  6,  4}, '{ 8,  7,  7,  5}, '{ 9,  8,  8,  6}, '{11,  9,  9,  6},
      '{11, 11, 11,  7}, '{12, 11, 11,  9}, '{12, 12, 12, 11}, '{12, 12, 12, 11},
      '{13, 13, 13, 12}, '{13, 13, 13, 13}, '{13, 14, 13, 13}, '{14, 14, 14, 13},
      '{14, 14, 14, 14}},
    '{'{ 4,  0,  0,  0}, '{ 6,  4,  0,  0}, '{ 6,  5,  4,  0}, '{ 6,  5,  5,  4},
      '{ 7,  5,  5,  4}, '{ 7,  5,  5,  4}, '{ 7,  6,  6,  4}, '{ 7,  6,  6,  4},
      '{ 8,  7,  7,  5}, '{ 8,  8,  7,  6}, '{ 9,  8,  8,  7}, '{ 9,  9,  8,  8},
      '{ 9,  9,  9,  8}, '{10,  9,  9,  9}, '{10, 10, 10, 10}, '{10, 10, 10, 10},
      '{10, 10, 10, 10}},
    '{'{ 6,  0,  0,  0}, '{ 6,  6,  0,  0}, '{ 6,  6,  6,  0}, '{ 6,  6,  6,  6},
      '{ 6,  6,  6,  6}, '{ 6,  6,  6,  6}, '{ 6,  6,  6,  6}, '{ 6,  6,  6,  6},
      '{ 6,  6,  6,  6}, '{ 6,  6,  6,  6}, '{ 6,  6,  6,  6}, '{ 6,  6,  6,  6},
      '{ 6,  6,  6,  6}, '{ 6,  6,  6,  6}, '{ 6,  6,  6,  6}, '{ 6,  6,  6,  6},
      '{ 6,  6,  6,  6}}
  };

  // Total_zeros lengths by TotalCoeff (1 to 15) and total_zeros;
  // 0 marks a pair that the table does not list
  localparam int unsigned TOTAL_ZEROS_LENGTH [15][16] = '{
    '{1, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7, 8, 8, 9, 9, 9},
    '{3, 3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 6, 6, 6, 6, 0},
    '{4, 3, 3, 3, 4, 4, 3, 3, 4, 5, 5, 6, 5, 6, 0, 0},
    '{5, 3, 4, 4, 3, 3, 3, 4, 3, 4, 5, 5, 5, 0, 0, 0},
    '{4, 4, 4, 3, 3, 3, 3, 3, 4, 5, 4, 5, 0, 0, 0, 0},
    '{6, 5, 3, 3, 3, 3, 3, 3, 4, 3, 6, 0, 0, 0, 0, 0},
    '{6, 5, 3, 3, 3, 2, 3, 4, 3, 6, 0, 0, 0, 0, 0, 0},
    '{6, 4, 5, 3, 2, 2, 3, 3, 6, 0, 0, 0, 0, 0, 0, 0},
    '{6, 6, 4, 2, 2, 3, 2, 5, 0, 0, 0, 0, 0, 0, 0, 0},
    '{5, 5, 3, 2, 2, 2, 4, 0, 0, 0, 0, 0, 0, 0, 0, 0},
    '{4, 4, 3, 3, 1, 3, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0},
    '{4, 4, 2, 1, 3, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0},
    '{3, 3, 1, 2, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0},
    '{2, 2, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0},
    '{1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0}
  };

  // ============================================================
  // Result of one block
  // ============================================================

  typedef struct {
    int unsigned levels_abs[16];
    int          levels[16];
    int unsigned total_coeff, trailing_ones, total_zeros, nc, best_state, cost;
  } tq_result_t;

  // ============================================================
  // Beat and header builders
  // ============================================================

  function automatic bit [71:0] make_beat(bit [17:0] mag0, bit [9:0] floor0, bit sign0,
                                          bit [17:0] mag1, bit [9:0] floor1, bit sign1,
                                          bit [13:0] header);
    return {header, sign1, floor1, mag1, sign0, floor0, mag0};
  endfunction

  function automatic bit [13:0] make_header(int unsigned kind, int unsigned index,
                                            bit picture_start, bit slice_start,
                                            bit left_available, bit upper_available);
    return {4'b0, upper_available, left_available, slice_start, picture_start,
            index[3:0], kind[1:0]};
  endfunction

  function automatic bit [19:0] standard_token_word(int unsigned index);
    int unsigned total_coeff   = index >> 2;
    int unsigned trailing_ones = index & 3;
    bit [19:0]   word          = '0;

    if (index >= TABLE_WORDS || trailing_ones > total_coeff)
      return '0;
    for (int unsigned class_index = 0; class_index < 4; class_index++)
      word[5 * class_index +: 5] = 5'(TOKEN_LENGTH[class_index][total_coeff][trailing_ones]);
    return word;
  endfunction

  // ============================================================
  // Lambda of a block
  // ============================================================

  // Chroma AC blocks (kinds 1 and 2) are searched with LAMBDA_C, and
  // luma blocks (kinds 0 and 3) with LAMBDA
  function automatic bit chroma_kind(int unsigned kind);
    return kind == 1 || kind == 2;
  endfunction

  function automatic int unsigned block_lambda(bit [13:0] header, int unsigned lambda, int unsigned lambda_chroma);
    return (chroma_kind(32'(header[1:0])) ? lambda_chroma : lambda) & 32'hFFF;
  endfunction

  // ============================================================
  // Cost arithmetic
  // ============================================================

  function automatic int unsigned saturate(longint unsigned value);
    return (value > longint'(COST_MAX)) ? COST_MAX : int'(value);
  endfunction

  // Squared error of magnitude m against the scaled magnitude, 8 fractional bits
  function automatic int unsigned distortion(int unsigned scaled, int unsigned magnitude);
    longint error = longint'(scaled) - longint'(magnitude) * 256;
    return saturate(longint'(error * error) >> 8);
  endfunction

  function automatic int unsigned level_length(int unsigned code, int unsigned suffix_length);
    if (suffix_length == 0) begin
      if (code < 14)
        return code + 1;
      if (code < 30)
        return 19;
      return 28;
    end
    if (code < (15 << suffix_length))
      return (code >> suffix_length) + 1 + suffix_length;
    return 28;
  endfunction

  function automatic int unsigned total_zeros_length(int unsigned total_coeff,
                                                     int unsigned total_zeros,
                                                     int unsigned max_coeff);
    if (total_coeff < 1 || total_coeff >= max_coeff || total_zeros > 15)
      return 0;
    return TOTAL_ZEROS_LENGTH[total_coeff - 1][total_zeros];
  endfunction

  function automatic int unsigned run_before_estimate(int unsigned total_coeff,
                                                      int unsigned total_zeros);
    int unsigned weight;
    int unsigned runs;

    if (total_coeff <= 1 || total_zeros == 0)
      return 0;
    weight = (total_zeros <= 2) ? 1 : (total_zeros <= 6) ? 2 : 3;
    runs   = (total_coeff - 1 < total_zeros) ? total_coeff - 1 : total_zeros;
    return runs * weight;
  endfunction

  function automatic int unsigned nc_class(int unsigned nc);
    if (nc < 2)
      return 0;
    if (nc < 4)
      return 1;
    if (nc < 8)
      return 2;
    return 3;
  endfunction

  // Source state and class of the branch that a decision code names.
  // Returns 0 where the destination has no such branch.
  function automatic bit branch_of(int unsigned destination, int unsigned code,
                                   output int unsigned source, output int branch_class);
    int unsigned phase = destination >> 2;
    int unsigned ones  = destination & 3;

    source       = destination;
    branch_class = CLASS_ZERO;
    case (code)
      0: return 1;
      1: begin
        if (phase == 0)
          return 0;
        branch_class = (phase == 1) ? CLASS_P1_SELF : (phase == 2) ? CLASS_P2_SELF : CLASS_P3_SELF;
        return 1;
      end
      2: begin
        if (phase == 0) begin
          if (ones == 0)
            return 0;
          source       = destination - 1;
          branch_class = CLASS_OPEN_T1;
          return 1;
        end
        if (phase == 1)
          return 0;
        source       = destination - 4;
        branch_class = (phase == 2) ? CLASS_P1_UP : CLASS_P2_UP;
        return 1;
      end
      default: begin
        if (phase == 0 || phase == 3)
          return 0;
        source = ones;
        if (phase == 1)
          branch_class = (ones < 3) ? CLASS_OPEN_P1 : CLASS_OPEN3_P1;
        else
          branch_class = (ones < 3) ? CLASS_OPEN_P2 : CLASS_OPEN3_P2;
        return 1;
      end
    endcase
  endfunction

  // ============================================================
  // Model of the block
  // ============================================================

  class tq_model;

    bit [19:0]   table_words [TABLE_WORDS];
    int unsigned column;
    int unsigned current_count [3][16];
    int unsigned left_count    [3][4];
    int unsigned line_count    [3][LINE_COLUMNS][4];

    function new();
      foreach (table_words[index])
        table_words[index] = '0;
      reset();
    endfunction

    function void reset();
      column = 0;
      foreach (current_count[component, block])
        current_count[component][block] = 0;
      foreach (left_count[component, row])
        left_count[component][row] = 0;
      foreach (line_count[component, position, slot])
        line_count[component][position][slot] = 0;
    endfunction

    function void write_table(int unsigned index, bit [19:0] word);
      if (index < TABLE_WORDS)
        table_words[index] = word;
    endfunction

    // ==========================================================
    // Search of one block
    // ==========================================================

    function tq_result_t search(bit [71:0] beats[8], int unsigned lambda, int unsigned nc);
      tq_result_t  result;
      bit [13:0]   header    = beats[0][71:58];
      bit          chroma    = chroma_kind(32'(header[1:0]));
      int unsigned max_coeff = chroma ? 15 : 16;
      longint unsigned bit_cost = 64'(lambda & 12'hFFF) * 16;

      int unsigned scaled      [POSITIONS];
      int unsigned floor_level [POSITIONS];
      bit          sign        [POSITIONS];

      int unsigned metric  [STATES];
      int unsigned nonzero [STATES];
      int unsigned zeros   [STATES];
      int unsigned decision [POSITIONS][STATES];
      int unsigned kept     [POSITIONS][CLASSES];

      int unsigned best_cost;
      int unsigned state;

      // Unpack coefficients
      for (int beat = 0; beat < 8; beat++) begin
        for (int half = 0; half < 2; half++) begin
          bit [28:0] field = beats[beat][29 * half +: 29];
          scaled[2 * beat + half]      = 32'(field[17:0]);
          floor_level[2 * beat + half] = 32'(field[27:18]);
          sign[2 * beat + half]        = field[28];
        end
      end

      // Initial metrics
      for (int s = 0; s < STATES; s++) begin
        metric[s]  = (s == 0) ? 0 : COST_MAX;
        nonzero[s] = 0;
        zeros[s]   = 0;
      end

      // ========================================================
      // Trellis steps in reverse scan order
      // ========================================================
      for (int step = 1; step <= 16; step++) begin
        int unsigned position   = 16 - step;
        bit          empty_lane = chroma && position == 0;
        bit          class_valid [CLASSES];
        int unsigned class_cost  [CLASSES];
        int unsigned class_rank  [CLASSES];
        int unsigned next_metric  [STATES];
        int unsigned next_nonzero [STATES];
        int unsigned next_zeros   [STATES];

        // Price the branch classes
        class_valid[CLASS_ZERO] = 1;
        class_cost[CLASS_ZERO]  = empty_lane ? 0 : distortion(scaled[position], 0);
        class_rank[CLASS_ZERO]  = 0;
        kept[step - 1][CLASS_ZERO] = 0;
        for (int branch_class = 1; branch_class < CLASSES; branch_class++) begin
          class_valid[branch_class] = 0;
          class_cost[branch_class]  = COST_MAX;
          class_rank[branch_class]  = 0;
          kept[step - 1][branch_class] = 0;
          if (empty_lane)
            continue;
          for (int rank = 1; rank <= 2; rank++) begin
            int unsigned magnitude = floor_level[position] + rank - 1;
            int unsigned length;
            int unsigned cost;

            if (magnitude == 0)
              continue;
            if (magnitude < CLASS_MIN[branch_class])
              continue;
            if (CLASS_MAX[branch_class] != 0 && magnitude > CLASS_MAX[branch_class])
              continue;

            if (branch_class == CLASS_OPEN_T1)
              length = 1;
            else
              length = level_length(2 * (magnitude - 1) + sign[position] - CLASS_OFFSET[branch_class],
                                    CLASS_SUFFIX[branch_class]);
            cost = saturate(longint'(distortion(scaled[position], magnitude)) + bit_cost * length);

            // Floor wins a tie within the class
            if (!class_valid[branch_class] || cost < class_cost[branch_class]) begin
              class_valid[branch_class]    = 1;
              class_cost[branch_class]     = cost;
              class_rank[branch_class]     = rank;
              kept[step - 1][branch_class] = magnitude;
            end
          end
        end

        // Add, compare and select
        for (int unsigned destination = 0; destination < STATES; destination++) begin
          bit          found = 0;
          int unsigned best_metric = 0;
          int unsigned best_rank = 0;

          for (int unsigned code = 0; code < 4; code++) begin
            int unsigned source;
            int          branch_class;
            int unsigned candidate;

            if (!branch_of(destination, code, source, branch_class))
              continue;
            if (!class_valid[branch_class])
              continue;
            candidate = saturate(longint'(metric[source]) + longint'(class_cost[branch_class]));

            // Least metric, then lower rank, then lower code
            if (!found || candidate < best_metric ||
                (candidate == best_metric && class_rank[branch_class] < best_rank)) begin
              found       = 1;
              best_metric = candidate;
              best_rank   = class_rank[branch_class];
              decision[step - 1][destination] = code;
              next_metric[destination]  = candidate;
              next_nonzero[destination] = nonzero[source] + ((branch_class != CLASS_ZERO) ? 1 : 0);
              next_zeros[destination]   = zeros[source] +
                  ((branch_class == CLASS_ZERO && destination != 0 && !empty_lane) ? 1 : 0);
            end
          end
        end

        metric  = next_metric;
        nonzero = next_nonzero;
        zeros   = next_zeros;
      end

      // ========================================================
      // Block end
      // ========================================================
      best_cost = COST_MAX;
      result.best_state = 0;
      for (int unsigned s = 0; s < STATES; s++) begin
        int unsigned ones     = s & 3;
        int unsigned token    = (32'(table_words[4 * nonzero[s] + ones]) >> (5 * nc_class(nc))) & 32'h1F;
        int unsigned lengths  = token + total_zeros_length(nonzero[s], zeros[s], max_coeff) +
                                run_before_estimate(nonzero[s], zeros[s]);
        int unsigned terminal = saturate(longint'(metric[s]) + bit_cost * lengths);

        if (s == 0 || terminal < best_cost) begin
          best_cost         = terminal;
          result.best_state = s;
        end
      end

      result.cost          = best_cost;
      result.total_coeff   = nonzero[result.best_state];
      result.trailing_ones = result.best_state & 3;
      result.total_zeros   = zeros[result.best_state];
      result.nc            = nc;

      // ========================================================
      // Traceback
      // ========================================================
      state = result.best_state;
      for (int step = 16; step >= 1; step--) begin
        int unsigned position = 16 - step;
        int unsigned source;
        int          branch_class;
        int unsigned magnitude;

        void'(branch_of(state, decision[step - 1][state], source, branch_class));
        magnitude = kept[step - 1][branch_class];
        result.levels_abs[position] = magnitude;
        result.levels[position]     = sign[position] ? -int'(magnitude) : int'(magnitude);
        state = source;
      end

      return result;
    endfunction

    // ==========================================================
    // nC context
    // ==========================================================

    function int unsigned block_nc(bit [13:0] header);
      int unsigned kind      = 32'(header[1:0]);
      int unsigned component = (kind == 1) ? 1 : (kind == 2) ? 2 : 0;
      int unsigned index     = (component == 0) ? 32'(header[5:2]) : 32'(header[3:2]);
      int unsigned column_in, row_in;
      bit          left_ok, upper_ok;
      int unsigned left_value, upper_value;

      if (component == 0) begin
        column_in = (index & 1) + 2 * ((index >> 2) & 1);
        row_in    = ((index >> 1) & 1) + 2 * (index >> 3);
      end else begin
        column_in = index & 1;
        row_in    = index >> 1;
      end

      // Left neighbour
      if (column_in > 0) begin
        left_ok    = 1;
        left_value = current_count[component][block_index(component, column_in - 1, row_in)];
      end else begin
        left_ok    = header[8];
        left_value = left_count[component][row_in];
      end

      // Upper neighbour
      if (row_in > 0) begin
        upper_ok    = 1;
        upper_value = current_count[component][block_index(component, column_in, row_in - 1)];
      end else begin
        upper_ok    = header[9];
        upper_value = line_count[component][column][column_in];
      end

      if (left_ok && upper_ok)
        return (left_value + upper_value + 1) >> 1;
      if (left_ok)
        return left_value;
      if (upper_ok)
        return upper_value;
      return 0;
    endfunction

    static function int unsigned block_index(int unsigned component, int unsigned column_in,
                                             int unsigned row_in);
      if (component == 0)
        return (column_in & 1) | ((row_in & 1) << 1) | ((column_in >> 1) << 2) | ((row_in >> 1) << 3);
      return column_in + 2 * row_in;
    endfunction

    // ==========================================================
    // One block of the stream
    // ==========================================================

    // Expected beats are appended to out_beats, so one queue can
    // hold the expectations of several blocks in flight. The block
    // takes lambda or lambda_chroma by its kind.
    function void run_block(bit [71:0] beats[8], int unsigned lambda, int unsigned lambda_chroma,
                            int unsigned pic_width, ref bit [63:0] out_beats[$]);
      bit [13:0]   header    = beats[0][71:58];
      int unsigned kind      = 32'(header[1:0]);
      int unsigned component = (kind == 1) ? 1 : (kind == 2) ? 2 : 0;
      int unsigned index     = (component == 0) ? 32'(header[5:2]) : 32'(header[3:2]);
      int unsigned width     = pic_width & 32'h7F;
      int unsigned used      = block_lambda(header, lambda, lambda_chroma);
      int unsigned nc;
      tq_result_t  result;
      bit [63:0]   beat;

      if (header[6])
        column = 0;

      nc     = block_nc(header);
      result = search(beats, used, nc);
      current_count[component][index] = result.total_coeff;

      // Macroblock end after the last Cr block
      if (component == 2 && index == 3) begin
        for (int unsigned row_in = 0; row_in < 4; row_in++)
          left_count[0][row_in] = current_count[0][block_index(0, 3, row_in)];
        for (int unsigned column_in = 0; column_in < 4; column_in++)
          line_count[0][column][column_in] = current_count[0][block_index(0, column_in, 3)];
        for (int unsigned chroma = 1; chroma <= 2; chroma++) begin
          for (int unsigned slot = 0; slot < 2; slot++) begin
            left_count[chroma][slot]         = current_count[chroma][block_index(chroma, 1, slot)];
            line_count[chroma][column][slot] = current_count[chroma][block_index(chroma, slot, 1)];
          end
        end
        column = (column + 1 >= width) ? 0 : column + 1;
      end

      // Header beat
      beat          = '0;
      beat[4:0]     = 5'(result.total_coeff);
      beat[6:5]     = 2'(result.trailing_ones);
      beat[10:7]    = 4'(result.total_zeros);
      beat[15:11]   = 5'(nc);
      beat[17:16]   = header[1:0];
      beat[21:18]   = header[5:2];
      beat[22]      = header[6];
      beat[23]      = header[7];
      beat[35:24]   = 12'(used);
      beat[59:36]   = 24'(result.cost);
      out_beats.push_back(beat);

      // Level beats
      if (result.total_coeff > 0) begin
        for (int j = 0; j < 4; j++) begin
          beat = '0;
          for (int i = 0; i < 4; i++)
            beat[16 * i +: 16] = 16'(result.levels[4 * j + i]);
          out_beats.push_back(beat);
        end
      end
    endfunction

  endclass

endpackage
