// ==============================================================
// tq_state_file.sv
// Path metrics and counts of every block slot
// ==============================================================

module tq_state_file #(
  parameter int CONTEXTS = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,
  input  logic                          step_valid,
  input  tq_pkg::step_info_t            step_info,
  output tq_pkg::entry_t      [15:0]    read_entry,
  input  tq_pkg::entry_t      [15:0]    write_entry,
  output logic                          write_valid,
  output tq_pkg::step_info_t            write_info,
  input  logic                [2:0]     term_slot,
  input  logic                [3:0]     term_index,
  output tq_pkg::entry_t                term_entry
);

  import tq_pkg::*;

  localparam int         SLOTS     = CONTEXTS + 1;
  localparam logic [3:0] LAST_STEP = 4'd15;

  // ==============================================================
  // Write timing
  // ==============================================================

  logic       valid_q [CONTEXTS-1];
  step_info_t info_q  [CONTEXTS-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < CONTEXTS - 1; k++) begin
        valid_q[k] <= 1'b0;
        info_q[k]  <= '0;
      end
    end else begin
      valid_q[0] <= step_valid;
      info_q[0]  <= step_info;
      for (int k = 1; k < CONTEXTS - 1; k++) begin
        valid_q[k] <= valid_q[k-1];
        info_q[k]  <= info_q[k-1];
      end
    end
  end

  assign write_valid = valid_q[CONTEXTS-2];
  assign write_info  = info_q[CONTEXTS-2];

  // ==============================================================
  // Slots
  // ==============================================================

  entry_t stored [SLOTS][16];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic slot_clk;

    tq_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (write_valid && write_info.slot == 3'(s)),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    // State (0, 0) has no nonzero and never counts a zero, so only
    // its metric is kept.
    logic [COST_W-1:0] origin_metric;

    always_ff @(posedge slot_clk) begin
      origin_metric <= write_entry[0].metric;
    end

    assign stored[s][0] = '{metric: origin_metric, nonzero: '0, zeros: '0};

    for (genvar e = 1; e < 16; e++) begin : g_entry
      entry_t value;

      always_ff @(posedge slot_clk) begin
        value <= write_entry[e];
      end

      assign stored[s][e] = value;
    end
  end

  // ==============================================================
  // Step read port
  // ==============================================================

  // A step reads what the previous step of its context wrote at the
  // end of the cycle before, so the slot of the next read is known
  // from this cycle's write. After a block's last step, or no write,
  // the next read of that context is a first step and takes the start
  // values. Every entry registers its own copy of the select to keep
  // the select nets short.
  logic [SLOTS-1:0] follow;
  logic [SLOTS-1:0] select_q [16];
  logic             start_q  [16];

  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      follow[s] = write_valid && write_info.step != LAST_STEP && write_info.slot == 3'(s);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 16; e++) begin
        select_q[e] <= '0;
        start_q[e]  <= 1'b1;
      end
    end else begin
      for (int e = 0; e < 16; e++) begin
        select_q[e] <= follow;
        start_q[e]  <= follow == '0;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      read_entry[e] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (select_q[e][s])
          read_entry[e] = read_entry[e] | stored[s][e];
      end
      if (e != 0 && start_q[e])
        read_entry[e].metric = COST_MAX;
    end
  end

  // The select holds only while the steps of a block come exactly C
  // cycles apart
  logic [SLOTS-1:0] step_select;

  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      step_select[s] = !step_info.first && step_info.slot == 3'(s);
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   step_valid |-> start_q[0] == step_info.first && select_q[0] == step_select)
    else $error("step of slot %0d out of the order of its context", step_info.slot);

  // ==============================================================
  // Terminal read port
  // ==============================================================

  // Two register stages: the index, given a cycle ahead of the read,
  // picks the entry of every slot, and the slot picks among those.
  logic [15:0]      row_q;
  logic [SLOTS-1:0] pick_q;
  logic             term_load;
  entry_t           candidate   [SLOTS];
  entry_t           candidate_q [SLOTS];

  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++)
      row_q[e] <= term_index == 4'(e);
    for (int s = 0; s < SLOTS; s++)
      pick_q[s] <= term_slot == 3'(s);
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      candidate[s] = '0;
      for (int e = 0; e < 16; e++) begin
        if (row_q[e])
          candidate[s] = candidate[s] | stored[s][e];
      end
    end
  end

  // A scan gives the indices 1 to 15 and then 0, so its last load is
  // the cycle after index 15. Only the slot being scanned is loaded.
  assign term_load = term_index != 4'd0 || row_q[15];

  for (genvar s = 0; s < SLOTS; s++) begin : g_candidate
    logic   candidate_clk;
    entry_t value;

    tq_clock_gate u_candidate_gate (
      .clk         (clk),
      .enable      (term_load && term_slot == 3'(s)),
      .test_enable (test_enable),
      .gated_clk   (candidate_clk)
    );

    always_ff @(posedge candidate_clk) begin
      value <= candidate[s];
    end

    assign candidate_q[s] = value;
  end

  always_comb begin
    term_entry = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (pick_q[s])
        term_entry = term_entry | candidate_q[s];
    end
  end

endmodule
