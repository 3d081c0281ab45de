// ==============================================================
// tq_pkg.sv
// Shared widths, types and trellis rules
// ==============================================================

package tq_pkg;

  // ==============================================================
  // Widths
  // ==============================================================

  localparam int MAG_W    = 18;
  localparam int FLOOR_W  = 10;
  localparam int LEVEL_W  = 11;
  localparam int LAMBDA_W = 12;
  localparam int COST_W   = 24;
  localparam int NZ_W     = 5;
  localparam int ZC_W     = 4;
  localparam int STATES   = 16;

  localparam logic [COST_W-1:0] COST_MAX = '1;

  // ==============================================================
  // Coefficient and state-file entry
  // ==============================================================

  typedef struct packed {
    logic [MAG_W-1:0]   mag;
    logic [FLOOR_W-1:0] floor;
    logic               sign;
    logic               empty;
  } coef_t;

  typedef struct packed {
    logic [COST_W-1:0] metric;
    logic [NZ_W-1:0]   nonzero;
    logic [ZC_W-1:0]   zeros;
  } entry_t;

  // ==============================================================
  // Branches of one step
  // ==============================================================

  // Branch classes that the branch-cost unit prices each step
  typedef enum logic [3:0] {
    BR_ZERO     = 4'd0,
    BR_OPEN_T1  = 4'd1,
    BR_OPEN_P1  = 4'd2,
    BR_OPEN_P2  = 4'd3,
    BR_OPEN3_P1 = 4'd4,
    BR_OPEN3_P2 = 4'd5,
    BR_P1_SELF  = 4'd6,
    BR_P1_UP    = 4'd7,
    BR_P2_SELF  = 4'd8,
    BR_P2_UP    = 4'd9,
    BR_P3_SELF  = 4'd10
  } branch_e;

  localparam int BRANCHES = 11;

  // Rank orders magnitudes within a step: zero, floor, floor plus one
  localparam logic [1:0] RANK_ZERO  = 2'd0;
  localparam logic [1:0] RANK_FLOOR = 2'd1;
  localparam logic [1:0] RANK_UP    = 2'd2;

  typedef struct packed {
    logic [COST_W-1:0] cost;
    logic [1:0]        rank;
    logic              valid;
  } branch_t;

  // Decision codes
  localparam logic [1:0] CODE_ZERO  = 2'd0;
  localparam logic [1:0] CODE_SELF  = 2'd1;
  localparam logic [1:0] CODE_LOWER = 2'd2;
  localparam logic [1:0] CODE_OPEN  = 2'd3;

  // Step sideband carried through the branch-cost unit and ACS units
  typedef struct packed {
    logic [1:0] phase;
    logic [2:0] slot;
    logic       first;
    logic [3:0] step;
    logic [3:0] tag;
  } step_info_t;

  // ==============================================================
  // Trellis rules
  // ==============================================================

  function automatic logic [4:0] level_length(input logic [LEVEL_W:0] code,
                                              input logic [1:0]       suffix);
    logic [LEVEL_W:0] prefix;
    if (suffix == 2'd0) begin
      if (code < 14)
        level_length = 5'(code + 1);
      else if (code < 30)
        level_length = 5'd19;
      else
        level_length = 5'd28;
    end else begin
      prefix = code >> suffix;
      if (prefix < 15)
        level_length = 5'(prefix + 1 + suffix);
      else
        level_length = 5'd28;
    end
  endfunction

  // Source state of destination state and code
  function automatic logic [3:0] source_state(input logic [3:0] state,
                                              input logic [1:0] code);
    logic [1:0] phase;
    logic [1:0] ones;
    phase = state[3:2];
    ones  = state[1:0];
    case (code)
      CODE_LOWER:
        source_state = (phase == 2'd0) ? {2'd0, ones - 2'd1} : {phase - 2'd1, ones};
      CODE_OPEN:
        source_state = {2'd0, ones};
      default:
        source_state = state;
    endcase
  endfunction

  function automatic logic [1:0] nc_class(input logic [4:0] nc);
    if (nc < 2)
      nc_class = 2'd0;
    else if (nc < 4)
      nc_class = 2'd1;
    else if (nc < 8)
      nc_class = 2'd2;
    else
      nc_class = 2'd3;
  endfunction

  // ==============================================================
  // Trellis core
  // ==============================================================

  // Register stages from a step to its branch costs, and from a
  // terminal scan start to its result
  localparam int BRANCH_LATENCY   = 3;
  localparam int TERMINAL_LATENCY = 20;

  // Compare key of a branch: cost, then rank, so that ties keep the
  // smaller magnitude
  localparam int KEY_W = COST_W + 2;

  // a < b as a tree of less and equal flags. A compare operator can be
  // built as a carry chain that meets the clock only by the estimate of
  // synthesis, and misses it once placement adds the wires.
  function automatic logic key_below(input logic [KEY_W-1:0] a,
                                     input logic [KEY_W-1:0] b);
    logic [KEY_W-1:0] less;
    logic [KEY_W-1:0] equal;
    less  = ~a & b;
    equal = ~(a ^ b);
    for (int span = 1; span < KEY_W; span = 2 * span) begin
      for (int low = 0; low + span < KEY_W; low = low + 2 * span) begin
        less[low]  = less[low + span] | (equal[low + span] & less[low]);
        equal[low] = equal[low + span] & equal[low];
      end
    end
    key_below = less[0];
  endfunction

  // a + b as a prefix tree of carry and pass flags, written out for the
  // same reason. The top bit is set when the sum reaches COST_MAX, which
  // is the carry out of a + b + 1.
  function automatic logic [COST_W:0] prefix_sum(input logic [COST_W-1:0] a,
                                                 input logic [COST_W-1:0] b);
    logic [COST_W-1:0] carry;
    logic [COST_W-1:0] pass;
    logic [COST_W-1:0] half;
    half  = a ^ b;
    carry = a & b;
    pass  = half;
    for (int span = 1; span < COST_W; span = 2 * span) begin
      for (int i = 0; i < COST_W; i++) begin
        if ((i & span) != 0) begin
          carry[i] = carry[i] | (pass[i] & carry[(i & ~(2 * span - 1)) + span - 1]);
          pass[i]  = pass[i] & pass[(i & ~(2 * span - 1)) + span - 1];
        end
      end
    end
    prefix_sum = {carry[COST_W-1] | pass[COST_W-1], half ^ {carry[COST_W-2:0], 1'b0}};
  endfunction

  // Branches that reach a destination state, indexed by code
  function automatic logic [3:0] branch_present(input logic [3:0] state);
    logic [1:0] phase;
    logic [1:0] ones;
    phase = state[3:2];
    ones  = state[1:0];
    branch_present[CODE_ZERO]  = 1'b1;
    branch_present[CODE_SELF]  = (phase != 2'd0);
    branch_present[CODE_LOWER] = (phase >= 2'd2) || (phase == 2'd0 && ones != 2'd0);
    branch_present[CODE_OPEN]  = (phase == 2'd1) || (phase == 2'd2);
  endfunction

  // Branch class of destination state and code
  function automatic branch_e branch_class(input logic [3:0] state,
                                           input logic [1:0] code);
    logic [1:0] phase;
    logic       closed;
    phase  = state[3:2];
    closed = (state[1:0] == 2'd3);
    case (code)
      CODE_SELF:
        branch_class = (phase == 2'd1) ? BR_P1_SELF :
                       (phase == 2'd2) ? BR_P2_SELF : BR_P3_SELF;
      CODE_LOWER:
        branch_class = (phase == 2'd0) ? BR_OPEN_T1 :
                       (phase == 2'd2) ? BR_P1_UP : BR_P2_UP;
      CODE_OPEN:
        if (phase == 2'd1)
          branch_class = closed ? BR_OPEN3_P1 : BR_OPEN_P1;
        else
          branch_class = closed ? BR_OPEN3_P2 : BR_OPEN_P2;
      default:
        branch_class = BR_ZERO;
    endcase
  endfunction

  // total_zeros length of the 4x4 tables, 0 where no code exists
  function automatic logic [3:0] total_zeros_length(input logic [4:0] total,
                                                    input logic [3:0] zeros);
    logic [63:0] row;
    case (total)
      5'd1:    row = 64'h9998_8776_6554_4331;
      5'd2:    row = 64'h0666_6554_4443_3333;
      5'd3:    row = 64'h0065_6554_3344_3334;
      5'd4:    row = 64'h0005_5543_4333_4435;
      5'd5:    row = 64'h0000_5454_3333_3444;
      5'd6:    row = 64'h0000_0634_3333_3356;
      5'd7:    row = 64'h0000_0063_4323_3356;
      5'd8:    row = 64'h0000_0006_3322_3546;
      5'd9:    row = 64'h0000_0000_5232_2466;
      5'd10:   row = 64'h0000_0000_0422_2355;
      5'd11:   row = 64'h0000_0000_0031_3344;
      5'd12:   row = 64'h0000_0000_0003_1244;
      5'd13:   row = 64'h0000_0000_0000_2133;
      5'd14:   row = 64'h0000_0000_0000_0122;
      5'd15:   row = 64'h0000_0000_0000_0011;
      default: row = '0;
    endcase
    total_zeros_length = row[4*zeros +: 4];
  endfunction

  // run_before estimate from the nonzero and zero counts
  function automatic logic [5:0] run_before_length(input logic [4:0] total,
                                                   input logic [3:0] zeros);
    logic [3:0] runs;
    if (total <= 5'd1 || zeros == 4'd0)
      run_before_length = '0;
    else begin
      runs = (5'(zeros) < total - 5'd1) ? zeros : 4'(total - 5'd1);
      if (zeros <= 4'd2)
        run_before_length = 6'(runs);
      else if (zeros <= 4'd6)
        run_before_length = 6'(runs) << 1;
      else
        run_before_length = 6'(runs) * 6'd3;
    end
  endfunction

  // ==============================================================
  // Stream
  // ==============================================================

  localparam int DISPATCH_GAP   = 18;
  localparam int SEQ_W          = 7;
  localparam int RING_BLOCKS    = 64;
  localparam int TAGS           = 16;
  localparam int PREFETCH_WORDS = 8;
  localparam int OUTPUT_DEPTH   = 10;
  localparam int COUNTS         = 24;

  // Header bits of beat 0, in beat order from bit 58
  typedef struct packed {
    logic       upper_available;
    logic       left_available;
    logic       slice_start;
    logic       picture_start;
    logic [3:0] index;
    logic [1:0] kind;
  } block_header_t;

  // Header beat of a block, in lvl_data order below the reserved bits
  typedef struct packed {
    logic [COST_W-1:0]   cost;
    logic [LAMBDA_W-1:0] lambda;
    logic                slice_start;
    logic                picture_start;
    logic [3:0]          index;
    logic [1:0]          kind;
    logic [4:0]          nc;
    logic [3:0]          total_zeros;
    logic [1:0]          trailing_ones;
    logic [4:0]          total_coeff;
  } block_head_t;

  // A coefficient bank word holds two 29-bit coefficient fields, and its
  // top 6 bits carry the header: kind and index in word 0, the start and
  // availability bits in word 1.
  localparam int FIELD_W = 29;

  function automatic coef_t coef_field(input logic [FIELD_W-1:0] field,
                                       input logic               empty);
    coef_field.mag   = field[17:0];
    coef_field.floor = field[27:18];
    coef_field.sign  = field[28];
    coef_field.empty = empty;
  endfunction

  function automatic logic chroma_kind(input logic [1:0] kind);
    chroma_kind = (kind == 2'd1) || (kind == 2'd2);
  endfunction

  // Position of a block in its macroblock (interface section 2.2)
  function automatic logic [1:0] block_column(input logic [1:0] kind,
                                              input logic [3:0] index);
    if (chroma_kind(kind))
      block_column = {1'b0, index[0]};
    else
      block_column = {index[2], index[0]};
  endfunction

  function automatic logic [1:0] block_row(input logic [1:0] kind,
                                           input logic [3:0] index);
    if (chroma_kind(kind))
      block_row = {1'b0, index[1]};
    else
      block_row = {index[3], index[1]};
  endfunction

  function automatic logic [3:0] block_index(input logic [1:0] kind,
                                             input logic [1:0] column,
                                             input logic [1:0] row);
    if (chroma_kind(kind))
      block_index = {2'b00, row[0], column[0]};
    else
      block_index = {row[1], column[1], row[0], column[0]};
  endfunction

  // Slot of a block's TotalCoeff in the macroblock's count array: luma
  // 0 to 15, Cb 16 to 19, Cr 20 to 23
  function automatic logic [4:0] count_slot(input logic [1:0] kind,
                                            input logic [3:0] index);
    case (kind)
      2'd1:    count_slot = 5'd16 + 5'(index[1:0]);
      2'd2:    count_slot = 5'd20 + 5'(index[1:0]);
      default: count_slot = 5'(index);
    endcase
  endfunction

  // Line buffer word: bottom-row counts of luma columns 0 to 3, then Cb
  // and Cr columns 0 and 1, 5 bits each from bit 0
  function automatic logic [5:0] line_field(input logic [1:0] kind,
                                            input logic [1:0] column);
    case (kind)
      2'd1:    line_field = 6'd20 + 6'd5 * 6'(column[0]);
      2'd2:    line_field = 6'd30 + 6'd5 * 6'(column[0]);
      default: line_field = 6'd5 * 6'(column);
    endcase
  endfunction

endpackage
