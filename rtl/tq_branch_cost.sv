// ==============================================================
// tq_branch_cost.sv
// Costs of the eleven branch classes of a step
// ==============================================================

module tq_branch_cost #(
  parameter int CONTEXTS = 2
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_enable,
  input  logic                                   step_valid,
  input  tq_pkg::coef_t                          step_coef,
  input  logic [11:0]                            step_lambda,
  input  tq_pkg::step_info_t                     step_info,
  output logic                                   bc_valid,
  output tq_pkg::branch_t [tq_pkg::BRANCHES-1:0] bc_branch,
  output tq_pkg::step_info_t                     bc_info,
  output logic                                   bc_empty
);

  import tq_pkg::*;

  // Candidates and the level lengths that each one is priced with
  localparam int ZERO  = 0;
  localparam int FLOOR = 1;
  localparam int UP    = 2;

  localparam logic [2:0] OPEN  = 3'd0;
  localparam logic [2:0] OPEN3 = 3'd1;
  localparam logic [2:0] S1    = 3'd2;
  localparam logic [2:0] S2    = 3'd3;
  localparam logic [2:0] S3    = 3'd4;
  localparam int         KINDS = 5;

  // ==============================================================
  // Control
  // ==============================================================

  logic       valid_q [BRANCH_LATENCY];
  step_info_t info_q  [BRANCH_LATENCY];
  logic       empty_q [BRANCH_LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < BRANCH_LATENCY; k++)
        valid_q[k] <= 1'b0;
    end else begin
      valid_q[0] <= step_valid;
      for (int k = 1; k < BRANCH_LATENCY; k++)
        valid_q[k] <= valid_q[k-1];
    end
  end

  assign bc_valid = valid_q[BRANCH_LATENCY-1];
  assign bc_info  = info_q[BRANCH_LATENCY-1];
  assign bc_empty = empty_q[BRANCH_LATENCY-1];

  // Stage clock gates
  logic [BRANCH_LATENCY-1:0] stage_clk;
  logic [BRANCH_LATENCY-1:0] stage_enable;
  step_info_t                info_in  [BRANCH_LATENCY];
  logic                      empty_in [BRANCH_LATENCY];

  assign stage_enable[0] = step_valid;
  assign info_in[0]      = step_info;
  assign empty_in[0]     = step_coef.empty;

  for (genvar k = 0; k < BRANCH_LATENCY; k++) begin : g_gate
    if (k > 0) begin : g_later
      assign stage_enable[k] = valid_q[k-1];
      assign info_in[k]      = info_q[k-1];
      assign empty_in[k]     = empty_q[k-1];
    end

    tq_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[k]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[k])
    );

    // The inputs of the sideband hold between steps, so it moves with
    // the stage clock
    always_ff @(posedge stage_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        info_q[k]  <= '0;
        empty_q[k] <= 1'b0;
      end else begin
        info_q[k]  <= info_in[k];
        empty_q[k] <= empty_in[k];
      end
    end
  end

  // ==============================================================
  // Stage 1: distances and level lengths
  // ==============================================================

  // Distance |M - 256 m| in 16 bits, with a flag for 2^16 or more, where
  // the squared error saturates
  function automatic logic [16:0] distance(input logic [MAG_W-1:0]   mag,
                                           input logic [LEVEL_W-1:0] level);
    logic [MAG_W+1:0] difference;
    logic [MAG_W:0]   magnitude;
    difference = {2'b00, mag} - {1'b0, level, 8'd0};
    magnitude  = difference[MAG_W+1] ? (MAG_W+1)'(-difference) : difference[MAG_W:0];
    distance   = {|magnitude[MAG_W:16], magnitude[15:0]};
  endfunction

  // Lengths of a level of magnitude m, for m of 1 or more. The open
  // length of F + 1 is the open3 length of F, since c - 2 of m is c of
  // m - 1, so the floor candidate gives 1 there when F is 0 (a trailing
  // one) and F + 1 needs no open length of its own.
  function automatic logic [KINDS-1:0][4:0] lengths(input logic [LEVEL_W-1:0] level,
                                                     input logic               sign);
    logic [LEVEL_W:0] code;
    code = {level - 1'b1, sign};
    lengths[OPEN]  = (level == LEVEL_W'(1)) ? 5'd1 : level_length(code - (LEVEL_W+1)'(2), 2'd0);
    lengths[OPEN3] = (level == '0) ? 5'd1 : level_length(code, 2'd0);
    lengths[S1]    = level_length(code, 2'd1);
    lengths[S2]    = level_length(code, 2'd2);
    lengths[S3]    = level_length(code, 2'd3);
  endfunction

  logic [LEVEL_W-1:0] floor_level;
  logic [LEVEL_W-1:0] up_level;

  assign floor_level = LEVEL_W'(step_coef.floor);
  assign up_level    = floor_level + 1'b1;

  logic [KINDS-1:0][4:0] floor_length;
  logic [KINDS-1:0][4:0] up_length;

  assign floor_length = lengths(floor_level, step_coef.sign);
  assign up_length    = lengths(up_level, step_coef.sign);

  logic [2:0][16:0]      distance_q;
  logic [KINDS-1:0][4:0] floor_length_q1;
  logic [KINDS-1:1][4:0] up_length_q1;
  logic [FLOOR_W-1:0]    floor_q1;
  logic [LAMBDA_W-1:0]   lambda_q1;

  always_ff @(posedge stage_clk[0]) begin
    distance_q[ZERO]       <= {|step_coef.mag[MAG_W-1:16], step_coef.mag[15:0]};
    distance_q[UP]         <= distance(step_coef.mag, up_level);
    floor_length_q1[OPEN3] <= floor_length[OPEN3];
    up_length_q1           <= up_length[KINDS-1:1];
    floor_q1               <= step_coef.floor;
  end

  // A floor of 0 is not a candidate, so the registers of the floor
  // candidate hold in its steps, here and in stage 2. The open3 length
  // of the floor stays with the stage, because it prices F + 1 as a
  // trailing one.
  logic [1:0] floor_clk;

  tq_clock_gate u_floor_gate_1 (
    .clk         (clk),
    .enable      (step_valid && step_coef.floor != '0),
    .test_enable (test_enable),
    .gated_clk   (floor_clk[0])
  );

  always_ff @(posedge floor_clk[0]) begin
    distance_q[FLOOR]     <= distance(step_coef.mag, floor_level);
    floor_length_q1[OPEN] <= floor_length[OPEN];
    floor_length_q1[S1]   <= floor_length[S1];
    floor_length_q1[S2]   <= floor_length[S2];
    floor_length_q1[S3]   <= floor_length[S3];
  end

  // Lambda changes only between blocks, and is loaded only when it does
  logic lambda_clk;

  tq_clock_gate u_lambda_gate (
    .clk         (clk),
    .enable      (step_valid && step_lambda != lambda_q1),
    .test_enable (test_enable),
    .gated_clk   (lambda_clk)
  );

  always_ff @(posedge lambda_clk) begin
    lambda_q1 <= step_lambda;
  end

  // ==============================================================
  // Stage 2: squared errors and rates
  // ==============================================================

  // The rate lambda L is built from radix-4 digits of L, which pick 0,
  // 1, 2 or 3 lambda. The nine rates share the one multiple 3 lambda,
  // and are formed beside the squares, which take longer.
  localparam int RATE_W = LAMBDA_W + 5;

  function automatic logic [RATE_W-1:0] rate(input logic [3:0][LAMBDA_W+1:0] multiple,
                                             input logic [4:0]               length);
    rate = RATE_W'(multiple[length[1:0]])
         + RATE_W'({multiple[length[3:2]], 2'd0})
         + RATE_W'({multiple[{1'b0, length[4]}], 4'd0});
  endfunction

  logic [3:0][LAMBDA_W+1:0] multiple;

  assign multiple[0] = '0;
  assign multiple[1] = (LAMBDA_W+2)'(lambda_q1);
  assign multiple[2] = (LAMBDA_W+2)'({lambda_q1, 1'b0});
  assign multiple[3] = (LAMBDA_W+2)'(lambda_q1) + (LAMBDA_W+2)'({lambda_q1, 1'b0});

  function automatic logic [COST_W-1:0] squared(input logic [16:0] offset);
    logic [31:0] square;
    square  = offset[15:0] * offset[15:0];
    squared = offset[16] ? COST_MAX : square[31:8];
  endfunction

  logic [2:0][COST_W-1:0]      error_q;
  logic [KINDS-1:0][RATE_W-1:0] floor_rate_q2;
  logic [KINDS-1:1][RATE_W-1:0] up_rate_q2;
  logic [FLOOR_W-1:0]           floor_q2;

  tq_clock_gate u_floor_gate_2 (
    .clk         (clk),
    .enable      (valid_q[0] && floor_q1 != '0),
    .test_enable (test_enable),
    .gated_clk   (floor_clk[1])
  );

  always_ff @(posedge stage_clk[1]) begin
    error_q[ZERO]        <= squared(distance_q[ZERO]);
    error_q[UP]          <= squared(distance_q[UP]);
    floor_rate_q2[OPEN3] <= rate(multiple, floor_length_q1[OPEN3]);
    for (int k = 1; k < KINDS; k++)
      up_rate_q2[k] <= rate(multiple, up_length_q1[k]);
    floor_q2 <= floor_q1;
  end

  always_ff @(posedge floor_clk[1]) begin
    error_q[FLOOR]      <= squared(distance_q[FLOOR]);
    floor_rate_q2[OPEN] <= rate(multiple, floor_length_q1[OPEN]);
    floor_rate_q2[S1]   <= rate(multiple, floor_length_q1[S1]);
    floor_rate_q2[S2]   <= rate(multiple, floor_length_q1[S2]);
    floor_rate_q2[S3]   <= rate(multiple, floor_length_q1[S3]);
  end

  // ==============================================================
  // Stage 3: branch costs
  // ==============================================================

  // Cost sat(D + 16 lambda L), 8 fractional bits
  function automatic logic [COST_W-1:0] priced(input logic [COST_W-1:0] error,
                                               input logic [RATE_W-1:0] rate);
    logic [COST_W:0] total;
    total  = prefix_sum(error, COST_W'({rate, 4'd0}));
    priced = total[COST_W] ? COST_MAX : total[COST_W-1:0];
  endfunction

  logic [KINDS-1:0][RATE_W-1:0] up_rate_q2_all;

  assign up_rate_q2_all = {up_rate_q2, floor_rate_q2[OPEN3]};

  logic [KINDS-1:0][COST_W-1:0] floor_cost;
  logic [KINDS-1:0][COST_W-1:0] up_cost;
  logic [KINDS-1:0]             up_cheaper;

  always_comb begin
    for (int k = 0; k < KINDS; k++) begin
      floor_cost[k] = priced(error_q[FLOOR], floor_rate_q2[k]);
      up_cost[k]    = priced(error_q[UP], up_rate_q2_all[k]);
      up_cheaper[k] = key_below({up_cost[k], RANK_UP}, {floor_cost[k], RANK_FLOOR});
    end
  end

  // Magnitude range of each level class, with its length
  typedef struct packed {
    logic [LEVEL_W-1:0] low;
    logic [LEVEL_W-1:0] high;
    logic [2:0]         kind;
  } range_t;

  localparam logic [LEVEL_W-1:0] NO_LIMIT = '1;

  function automatic range_t class_range(input logic [3:0] index);
    case (index)
      BR_OPEN_T1:  class_range = '{low: 1, high: 1,        kind: OPEN};
      BR_OPEN_P1:  class_range = '{low: 2, high: 3,        kind: OPEN};
      BR_OPEN_P2:  class_range = '{low: 4, high: NO_LIMIT, kind: OPEN};
      BR_OPEN3_P1: class_range = '{low: 1, high: 3,        kind: OPEN3};
      BR_OPEN3_P2: class_range = '{low: 4, high: NO_LIMIT, kind: OPEN3};
      BR_P1_SELF:  class_range = '{low: 1, high: 3,        kind: S1};
      BR_P1_UP:    class_range = '{low: 4, high: NO_LIMIT, kind: S1};
      BR_P2_SELF:  class_range = '{low: 1, high: 6,        kind: S2};
      BR_P2_UP:    class_range = '{low: 7, high: NO_LIMIT, kind: S2};
      default:     class_range = '{low: 1, high: NO_LIMIT, kind: S3};
    endcase
  endfunction

  logic [LEVEL_W-1:0] floor_q2_level;
  logic [LEVEL_W-1:0] up_q2_level;

  assign floor_q2_level = LEVEL_W'(floor_q2);
  assign up_q2_level    = floor_q2_level + 1'b1;

  branch_t [BRANCHES-1:0] branch;

  always_comb begin
    branch[BR_ZERO] = '{cost: error_q[ZERO], rank: RANK_ZERO, valid: 1'b1};
    for (int b = 1; b < BRANCHES; b++) begin
      range_t range;
      logic   floor_fits;
      logic   up_fits;
      logic   keep_up;
      range      = class_range(4'(b));
      floor_fits = floor_q2 != '0 && floor_q2_level >= range.low && floor_q2_level <= range.high;
      up_fits    = up_q2_level >= range.low && up_q2_level <= range.high;
      keep_up    = up_fits && (!floor_fits || up_cheaper[range.kind]);
      branch[b].cost  = keep_up ? up_cost[range.kind] : floor_cost[range.kind];
      branch[b].rank  = keep_up ? RANK_UP : RANK_FLOOR;
      branch[b].valid = floor_fits || up_fits;
    end
  end

  // The empty lane offers the zero branch alone, at no cost
  logic [BRANCHES-1:0][COST_W-1:0] cost_q;
  logic [BRANCHES-1:1][1:0]        rank_q;
  logic [BRANCHES-1:1]             valid_class_q;

  always_ff @(posedge stage_clk[2]) begin
    cost_q[BR_ZERO] <= empty_q[1] ? '0 : branch[BR_ZERO].cost;
    for (int b = 1; b < BRANCHES; b++) begin
      rank_q[b]        <= branch[b].rank;
      valid_class_q[b] <= branch[b].valid && !empty_q[1];
    end
  end

  // The cost of a class is read only while the class is valid. A class
  // that holds magnitudes 1 to 3 is valid in nearly every step and
  // stays with the stage clock, and every other class loads its cost
  // only when valid. The floor gates rely on this: at a floor of 0
  // every cost that is loaded comes from F + 1.
  for (genvar b = 1; b < BRANCHES; b++) begin : g_class
    localparam range_t RANGE = class_range(4'(b));

    logic class_clk;

    if (RANGE.low == LEVEL_W'(1) && RANGE.high >= LEVEL_W'(3)) begin : g_common
      assign class_clk = stage_clk[2];
    end else begin : g_rare
      tq_clock_gate u_class_gate (
        .clk         (clk),
        .enable      (valid_q[1] && branch[b].valid && !empty_q[1]),
        .test_enable (test_enable),
        .gated_clk   (class_clk)
      );
    end

    always_ff @(posedge class_clk) begin
      cost_q[b] <= branch[b].cost;
    end
  end

  always_comb begin
    bc_branch[BR_ZERO] = '{cost: cost_q[BR_ZERO], rank: RANK_ZERO, valid: 1'b1};
    for (int b = 1; b < BRANCHES; b++)
      bc_branch[b] = '{cost: cost_q[b], rank: rank_q[b], valid: valid_class_q[b]};
  end

endmodule
