// ==============================================================
// acs_units_tb.sv
// The 16 ACS units against the add-compare-select rules
// ==============================================================

`timescale 1ns/1ps

module acs_units_tb;

  import tq_pkg::*;

  localparam int  CONTEXTS     = 2;
  localparam int  RANDOM_STEPS = 40000;
  localparam time TIMEOUT      = 5ms;

  // ==============================================================
  // Clock and units
  // ==============================================================

  logic clk        = 1'b0;
  logic rst_n      = 1'b0;
  logic step_valid = 1'b0;
  logic step_empty = 1'b0;

  always #3.367 clk = ~clk;

  entry_t  [15:0]         sources  = '0;
  branch_t [BRANCHES-1:0] branches = '0;
  entry_t  [15:0]         results;
  logic    [31:0]         codes;

  for (genvar s = 0; s < STATES; s++) begin : g_unit
    tq_acs #(
      .STATE    (4'(s)),
      .CONTEXTS (CONTEXTS)
    ) u_acs (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (1'b0),
      .step_valid  (step_valid),
      .step_empty  (step_empty),
      .sources     (sources),
      .branches    (branches),
      .result      (results[s]),
      .code        (codes[2*s +: 2])
    );
  end

  // ==============================================================
  // Branches of a destination state
  // ==============================================================

  // Source state and class of the branch of each code into state
  // 4p + t, as the add-compare-select table of the specification
  // lists them. A class of -1 marks a code with no branch.
  function automatic void branch_of(input int state, input int code, output int source, output int class_index);
    int phase;
    int ones;
    phase       = state / 4;
    ones        = state % 4;
    source      = state;
    class_index = -1;
    case (code)
      0: class_index = BR_ZERO;
      1: if (phase != 0) class_index = phase == 1 ? BR_P1_SELF : phase == 2 ? BR_P2_SELF : BR_P3_SELF;
      2: begin
        if (phase == 0 && ones > 0) begin
          source      = ones - 1;
          class_index = BR_OPEN_T1;
        end else if (phase == 2) begin
          source      = 4 + ones;
          class_index = BR_P1_UP;
        end else if (phase == 3) begin
          source      = 8 + ones;
          class_index = BR_P2_UP;
        end
      end
      3: begin
        source = ones;
        if (phase == 1)
          class_index = ones == 3 ? BR_OPEN3_P1 : BR_OPEN_P1;
        else if (phase == 2)
          class_index = ones == 3 ? BR_OPEN3_P2 : BR_OPEN_P2;
      end
    endcase
  endfunction

  // ==============================================================
  // Expected result
  // ==============================================================

  // The valid branch of least sat(metric + cost) wins, then the lower
  // rank, then the lower code. A level adds 1 to the nonzero count, and
  // a zero adds 1 to the zero count but in state (0, 0) and the empty
  // lane.
  function automatic void expect_unit(input int state, output entry_t result, output logic [1:0] code);
    int                best_code;
    logic [COST_W-1:0] best_metric;
    logic [1:0]        best_rank;

    best_code   = -1;
    best_metric = '0;
    best_rank   = '0;
    for (int c = 0; c < 4; c++) begin
      int                source;
      int                class_index;
      logic [COST_W:0]   sum;
      logic [COST_W-1:0] metric;
      logic [1:0]        rank;

      branch_of(state, c, source, class_index);
      if (class_index < 0)
        continue;
      if (c != 0 && !branches[class_index].valid)
        continue;

      sum    = {1'b0, sources[source].metric} + {1'b0, branches[class_index].cost};
      metric = sum >= {1'b0, COST_MAX} ? COST_MAX : sum[COST_W-1:0];
      rank   = c == 0 ? RANK_ZERO : branches[class_index].rank;
      if (best_code < 0 || metric < best_metric || (metric == best_metric && rank < best_rank)) begin
        best_code   = c;
        best_metric = metric;
        best_rank   = rank;
      end
    end

    begin
      int source;
      int class_index;
      branch_of(state, best_code, source, class_index);
      result.metric  = best_metric;
      result.nonzero = sources[source].nonzero;
      result.zeros   = sources[source].zeros;
    end
    if (best_code != 0)
      result.nonzero = result.nonzero + 1'b1;
    else if (state != 0 && !step_empty)
      result.zeros = result.zeros + 1'b1;
    code = 2'(best_code);
  endfunction

  // ==============================================================
  // Steps and checks
  // ==============================================================

  int unsigned steps    = 0;
  int unsigned checked  = 0;
  int unsigned errors   = 0;
  int unsigned carries  = 0;
  int unsigned winners [4];

  entry_t     wanted_result [16];
  logic [1:0] wanted_code   [16];
  logic       pending       = 1'b0;

  // Flags of the results on the outputs one cycle ago, which the units
  // hold as the saturation of their own metric at the next step
  logic [15:0] shown_full  = '0;
  logic [15:0] lagged_full = '0;

  // Results of the step loaded at the last edge
  task automatic check_results();
    for (int s = 0; s < STATES; s++) begin
      if (results[s] !== wanted_result[s] || codes[2*s +: 2] !== wanted_code[s]) begin
        errors++;
        if (errors <= 10)
          $error("acs: FAIL at step %0d state %0d gives metric %06h nonzero %0d zeros %0d code %0d, expected %06h %0d %0d code %0d",
                 steps, s, results[s].metric, results[s].nonzero, results[s].zeros, codes[2*s +: 2],
                 wanted_result[s].metric, wanted_result[s].nonzero, wanted_result[s].zeros, wanted_code[s]);
      end
      winners[wanted_code[s]]++;
      checked++;
    end
  endtask

  // Each cycle checks the results of the previous step, then drives the
  // next one. The state file returns 2^24 - 1 for a state whose result
  // was saturated at the previous step of its context, and the units
  // rely on it, so such a source is forced here too.
  task automatic next_cycle();
    @(negedge clk);
    if (pending)
      check_results();
    rst_n       = 1'b1;
    lagged_full = shown_full;
    for (int s = 0; s < STATES; s++)
      shown_full[s] = results[s].metric === COST_MAX;
  endtask

  task automatic drive(input bit valid);
    step_valid = valid;
    pending    = valid;
    if (valid) begin
      sources[0].nonzero = '0;
      sources[0].zeros   = '0;
      for (int s = 1; s < STATES; s++)
        if (lagged_full[s])
          sources[s].metric = COST_MAX;
      branches[BR_ZERO].rank  = RANK_ZERO;
      branches[BR_ZERO].valid = 1'b1;
      for (int s = 0; s < STATES; s++)
        expect_unit(s, wanted_result[s], wanted_code[s]);
      steps++;
    end
  endtask

  // A reset clears the saturation flags, and the next cycle releases it,
  // so that its step may take any source metric.
  task automatic clear_flags();
    @(negedge clk);
    if (pending)
      check_results();
    pending    = 1'b0;
    step_valid = 1'b0;
    rst_n      = 1'b0;
    shown_full = '0;
  endtask

  // ==============================================================
  // Carry runs
  // ==============================================================

  // Metric a and cost b with a ^ b set on bits lo to hi, so that a
  // carry into bit lo runs through them. Bit lo - 1 holds a carry in
  // or not, and bit hi + 1 stops the carry or is left random.
  function automatic void carry_run(input int lo, input int hi, input bit carry_in, input bit stop,
                                    output logic [COST_W-1:0] a, output logic [COST_W-1:0] b);
    a = COST_W'($urandom);
    b = COST_W'($urandom);
    for (int k = 0; k < COST_W; k++) begin
      if (k < lo - 1) begin
        a[k] = 1'b0;
        b[k] = 1'b0;
      end else if (k == lo - 1) begin
        a[k] = 1'b1;
        b[k] = carry_in;
      end else if (k <= hi) begin
        b[k] = ~a[k];
      end else if (k == hi + 1 && stop) begin
        a[k] = 1'b0;
        b[k] = 1'b0;
      end
    end
  endfunction

  // Every branch of one code family gets the same sum, while the zero
  // branch is saturated for the level families, so that each sum
  // reaches a result.
  task automatic carry_family(input int code, input logic [COST_W-1:0] a, input logic [COST_W-1:0] b);
    next_cycle();
    for (int s = 0; s < STATES; s++) begin
      sources[s].metric  = a;
      sources[s].nonzero = NZ_W'($urandom_range(16));
      sources[s].zeros   = ZC_W'($urandom);
    end
    for (int k = 0; k < BRANCHES; k++) begin
      branches[k].cost  = COST_W'($urandom);
      branches[k].rank  = 2'($urandom_range(1, 2));
      branches[k].valid = 1'b0;
    end
    step_empty = 1'b0;
    branches[BR_ZERO].cost = code == 0 ? b : COST_MAX;
    case (code)
      1: foreach (branches[k]) if (k inside {BR_P1_SELF, BR_P2_SELF, BR_P3_SELF}) branches[k].valid = 1'b1;
      2: foreach (branches[k]) if (k inside {BR_OPEN_T1, BR_P1_UP, BR_P2_UP}) branches[k].valid = 1'b1;
      3: foreach (branches[k]) if (k inside {BR_OPEN_P1, BR_OPEN_P2, BR_OPEN3_P1, BR_OPEN3_P2}) branches[k].valid = 1'b1;
      default: ;
    endcase
    for (int k = 1; k < BRANCHES; k++)
      if (branches[k].valid)
        branches[k].cost = b;
    drive(1'b1);
    clear_flags();
    carries++;
  endtask

  // ==============================================================
  // Random steps
  // ==============================================================

  function automatic logic [COST_W-1:0] random_cost();
    case ($urandom_range(7))
      0, 1:    random_cost = COST_W'($urandom);
      2, 3:    random_cost = COST_W'($urandom_range(16'hffff));
      4:       random_cost = COST_MAX - COST_W'($urandom_range(16'hffff));
      5:       random_cost = COST_W'($urandom) >> $urandom_range(23);
      6:       random_cost = COST_MAX;
      default: random_cost = COST_W'($urandom_range(255));
    endcase
  endfunction

  // Shared values make ties of metric, and of metric and rank
  task automatic random_step();
    logic [COST_W-1:0] shared_metric;
    logic [COST_W-1:0] shared_cost;
    bit                ties;

    next_cycle();
    ties          = $urandom_range(9) == 0;
    shared_metric = random_cost();
    shared_cost   = random_cost();
    for (int s = 0; s < STATES; s++) begin
      sources[s].metric  = ties ? shared_metric : random_cost();
      sources[s].nonzero = NZ_W'($urandom_range(16));
      sources[s].zeros   = ZC_W'($urandom);
    end

    step_empty = $urandom_range(19) == 0;
    for (int k = 0; k < BRANCHES; k++) begin
      branches[k].cost  = ties ? shared_cost : random_cost();
      branches[k].rank  = 2'($urandom_range(1, 2));
      branches[k].valid = !step_empty && $urandom_range(3) != 0;
    end
    if (step_empty)
      branches[BR_ZERO].cost = '0;

    drive($urandom_range(15) != 0);
  endtask

  // ==============================================================
  // Sequence
  // ==============================================================

  initial begin
    #TIMEOUT;
    $fatal(1, "acs: FAIL, time-out after %0d steps", steps);
  end

  initial begin
    logic [COST_W-1:0] a;
    logic [COST_W-1:0] b;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Every carry run, with and without a carry in and a stop
    for (int code = 0; code < 4; code++)
      for (int lo = 0; lo < COST_W; lo++)
        for (int hi = lo; hi < COST_W; hi++)
          for (int variant = 0; variant < 4; variant++) begin
            carry_run(lo, hi, variant[0], variant[1], a, b);
            carry_family(code, a, b);
          end

    repeat (RANDOM_STEPS)
      random_step();
    next_cycle();
    drive(1'b0);

    if (errors != 0)
      $fatal(1, "acs: FAIL, %0d of %0d results differ", errors, checked);
    $display("acs: %0d carry runs and %0d steps in all, %0d results won by code 0, %0d by 1, %0d by 2, %0d by 3",
             carries, steps, winners[0], winners[1], winners[2], winners[3]);
    $display("acs: PASS, %0d results match", checked);
    $finish;
  end

endmodule
