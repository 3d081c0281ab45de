// ==============================================================
// tq_acs.sv
// Add-compare-select for one trellis state
// ==============================================================

module tq_acs #(
  parameter logic [3:0] STATE    = 4'd0,
  parameter int         CONTEXTS = 2
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    test_enable,
  input  logic                                    step_valid,
  input  logic                                    step_empty,
  input  tq_pkg::entry_t  [15:0]                  sources,
  input  tq_pkg::branch_t [tq_pkg::BRANCHES-1:0]  branches,
  output tq_pkg::entry_t                          result,
  output logic            [1:0]                   code
);

  import tq_pkg::*;

  localparam logic [3:0] PRESENT = branch_present(STATE);

  typedef struct packed {
    logic [COST_W-1:0] metric;
    logic [1:0]        rank;
  } key_t;

  // ==============================================================
  // Add
  // ==============================================================

  logic stage_clk;

  tq_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (step_valid),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  key_t   key       [4];
  logic   full      [4];
  entry_t candidate [4];
  logic   selected_full;

  // Saturation of this state's metric as the next step of its context
  // reads it back. A first step reads the start values instead, which
  // are 2^24 - 1 in every state but (0, 0), so state (0, 0) has no flag.
  logic own_saturated;

  if (STATE == 4'd0) begin : g_origin_flag
    assign own_saturated = 1'b0;
  end else begin : g_own_flag
    logic saturated_q [CONTEXTS-1];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = 0; k < CONTEXTS - 1; k++)
          saturated_q[k] <= 1'b0;
      end else begin
        saturated_q[0] <= selected_full;
        for (int k = 1; k < CONTEXTS - 1; k++)
          saturated_q[k] <= saturated_q[k-1];
      end
    end

    assign own_saturated = saturated_q[CONTEXTS-2];
  end

  // Counts of this state, which the zero and self branches share. State
  // (0, 0) never counts, because no level enters it and its zero
  // branch adds nothing.
  logic [NZ_W-1:0] self_nonzero_q;
  logic [ZC_W-1:0] self_zeros_q;
  logic            grow_q;

  if (STATE == 4'd0) begin : g_origin_state
    assign self_nonzero_q = '0;
    assign self_zeros_q   = '0;
    assign grow_q         = 1'b0;
  end else begin : g_counted_state
    always_ff @(posedge stage_clk) begin
      self_nonzero_q <= sources[STATE].nonzero;
      self_zeros_q   <= sources[STATE].zeros;
      grow_q         <= !step_empty;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_code
    localparam logic [3:0] SOURCE = source_state(STATE, 2'(c));
    localparam branch_e    CLASS  = branch_class(STATE, 2'(c));

    if (PRESENT[c]) begin : g_present
      logic [COST_W:0]   total;
      logic              saturated;
      logic [1:0]        rank;
      logic [COST_W-1:0] sum_q;
      logic              full_q;
      logic [1:0]        rank_q;

      assign total = prefix_sum(sources[SOURCE].metric, branches[CLASS].cost);

      // A sum that reaches COST_MAX is kept as it is and flagged, and
      // the flag stands for COST_MAX in the compare and the select. An
      // invalid branch is flagged too and takes rank 3, so it loses to
      // the zero branch, which is always valid.
      if (c == CODE_ZERO) begin : g_zero
        assign saturated = total[COST_W];
        assign rank      = RANK_ZERO;
      end else begin : g_level
        assign saturated = total[COST_W] || !branches[CLASS].valid;
        assign rank      = branches[CLASS].valid ? branches[CLASS].rank : 2'd3;
      end

      // Sum and source counts
      // A flagged sum is never read and a flagged level branch never
      // wins, so these registers skip the steps in which the flag is
      // known ahead: a class without a candidate, or a source that this
      // state left saturated.
      logic branch_clk;

      if (STATE == 4'd0) begin : g_stage_branch
        assign branch_clk = stage_clk;
      end else begin : g_gated_branch
        logic needed;
        logic source_open;

        if (SOURCE == STATE) begin : g_own_source
          assign source_open = !own_saturated;
        end else begin : g_other_source
          assign source_open = 1'b1;
        end

        if (c == CODE_ZERO) begin : g_zero_needed
          assign needed = step_valid && source_open;
        end else begin : g_level_needed
          assign needed = step_valid && branches[CLASS].valid && source_open;
        end

        tq_clock_gate u_branch_gate (
          .clk         (clk),
          .enable      (needed),
          .test_enable (test_enable),
          .gated_clk   (branch_clk)
        );
      end

      always_ff @(posedge branch_clk) begin
        sum_q <= total[COST_W-1:0];
      end

      always_ff @(posedge stage_clk) begin
        full_q <= saturated;
      end

      if (c == CODE_ZERO) begin : g_zero_rank
        assign rank_q = rank;
      end else begin : g_level_rank
        always_ff @(posedge stage_clk) begin
          rank_q <= rank;
        end
      end

      // Count update
      logic [NZ_W-1:0] nonzero_q;
      logic [ZC_W-1:0] zeros_q;

      if (c == CODE_ZERO || c == CODE_SELF) begin : g_self
        assign nonzero_q = self_nonzero_q;
        assign zeros_q   = self_zeros_q;
      end else if (SOURCE == 4'd0) begin : g_origin
        assign nonzero_q = '0;
        assign zeros_q   = '0;
      end else begin : g_other
        always_ff @(posedge branch_clk) begin
          nonzero_q <= sources[SOURCE].nonzero;
          zeros_q   <= sources[SOURCE].zeros;
        end
      end

      if (c == CODE_ZERO) begin : g_zero_count
        assign candidate[c] = '{metric: sum_q, nonzero: nonzero_q, zeros: zeros_q + ZC_W'(grow_q)};
      end else begin : g_level_count
        assign candidate[c] = '{metric: sum_q, nonzero: nonzero_q + 1'b1, zeros: zeros_q};
      end

      assign key[c]  = '{metric: sum_q, rank: rank_q};
      assign full[c] = full_q;
    end else begin : g_absent
      assign key[c]       = '{metric: COST_MAX, rank: 2'd3};
      assign full[c]      = 1'b1;
      assign candidate[c] = '0;
    end
  end

  // ==============================================================
  // Compare and select
  // ==============================================================

  // Every pair is compared at once to keep the loop short. A flagged
  // metric counts as COST_MAX, and a tie of metric and rank goes to the
  // lower code.
  function automatic logic precedes(input key_t a, input logic a_full,
                                    input key_t b, input logic b_full);
    if (b_full)
      precedes = !a_full || a.rank < b.rank;
    else
      precedes = !a_full && key_below(a, b);
  endfunction

  logic [3:0] wins;

  always_comb begin
    wins = PRESENT;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        if (PRESENT[i] && PRESENT[j]) begin
          if (!precedes(key[j], full[j], key[i], full[i]))
            wins[j] = 1'b0;
          else
            wins[i] = 1'b0;
        end
      end
    end
  end

  // The flag of the winner saturates its metric in the select
  entry_t     selected;
  logic [1:0] selected_code;

  always_comb begin
    selected      = '0;
    selected_code = '0;
    selected_full = 1'b0;
    for (int c = 0; c < 4; c++) begin
      if (wins[c]) begin
        selected      = selected | candidate[c];
        selected_code = selected_code | 2'(c);
        selected_full = selected_full | full[c];
      end
    end
    selected.metric = selected.metric | {COST_W{selected_full}};
  end

  // ==============================================================
  // Delay stages
  // ==============================================================

  // Extra contexts lengthen the loop. The added stages sit after the
  // select, where the data is narrowest.
  if (CONTEXTS == 2) begin : g_direct
    assign result = selected;
    assign code   = selected_code;
  end else begin : g_delayed
    localparam int DELAYS = CONTEXTS - 2;

    // State (0, 0) keeps its metric alone, as in the state file
    localparam int KEPT_W = (STATE == 4'd0) ? COST_W : $bits(entry_t) + 2;

    logic              valid_q [DELAYS];
    logic [KEPT_W-1:0] kept    [DELAYS+1];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = 0; k < DELAYS; k++)
          valid_q[k] <= 1'b0;
      end else begin
        valid_q[0] <= step_valid;
        for (int k = 1; k < DELAYS; k++)
          valid_q[k] <= valid_q[k-1];
      end
    end

    for (genvar k = 0; k < DELAYS; k++) begin : g_delay
      logic delay_clk;

      tq_clock_gate u_delay_gate (
        .clk         (clk),
        .enable      (valid_q[k]),
        .test_enable (test_enable),
        .gated_clk   (delay_clk)
      );

      always_ff @(posedge delay_clk) begin
        kept[k+1] <= kept[k];
      end
    end

    if (STATE == 4'd0) begin : g_origin_kept
      assign kept[0] = selected.metric;
      assign result  = '{metric: kept[DELAYS], nonzero: '0, zeros: '0};
      assign code    = CODE_ZERO;
    end else begin : g_counted_kept
      assign kept[0]        = {selected, selected_code};
      assign {result, code} = kept[DELAYS];
    end
  end

endmodule
