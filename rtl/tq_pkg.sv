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
    logic [1:0] context;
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

endpackage
