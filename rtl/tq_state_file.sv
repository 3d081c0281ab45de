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

  localparam int SLOTS = CONTEXTS + 1;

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

  // Step 1 takes the start values in place of the slot
  logic [SLOTS-1:0] read_select;

  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      read_select[s] = !step_info.first && step_info.slot == 3'(s);
  end

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      read_entry[e] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (read_select[s])
          read_entry[e] = read_entry[e] | stored[s][e];
      end
      if (e != 0 && step_info.first)
        read_entry[e].metric = COST_MAX;
    end
  end

  // ==============================================================
  // Terminal read port
  // ==============================================================

  always_comb begin
    term_entry = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (term_slot == 3'(s))
        term_entry = stored[s][term_index];
    end
  end

endmodule
