// ==============================================================
// tq_terminal_cost.sv
// Block-end costs and the best final state
// ==============================================================

module tq_terminal_cost #(
  parameter int CONTEXTS = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 term_start,
  input  logic [2:0]           term_slot,
  input  logic [1:0]           term_kind,
  input  logic [11:0]          term_lambda,
  input  logic [3:0]           term_tag,
  input  logic [4:0]           term_na,
  input  logic [4:0]           term_nb,
  input  logic                 term_na_avail,
  input  logic                 term_nb_avail,
  input  logic                 term_na_prev,
  input  logic                 term_nb_prev,
  output logic [2:0]           state_slot,
  output logic [3:0]           state_index,
  input  tq_pkg::entry_t       state_entry,
  output logic                 table_men,
  output logic                 table_wen,
  output logic                 table_ren,
  output logic [7:0]           table_addr,
  output logic [31:0]          table_din,
  input  logic [31:0]          table_rdata,
  input  logic                 host_req,
  input  logic                 host_write,
  input  logic [6:0]           host_addr,
  input  logic [19:0]          host_wdata,
  output logic                 host_ack,
  output logic [19:0]          host_rdata,
  output logic                 res_valid,
  output logic [3:0]           res_tag,
  output logic [3:0]           res_state,
  output logic [4:0]           res_total_coeff,
  output logic [1:0]           res_trailing_ones,
  output logic [3:0]           res_total_zeros,
  output logic [4:0]           res_nc,
  output logic [23:0]          res_cost
);

  import tq_pkg::*;

  // ==============================================================
  // Scan control
  // ==============================================================

  // The state file takes the index a cycle ahead of its read. Entry 0
  // is read in the start cycle itself, so the index counter rests at 0
  // between scans.
  logic        scanning;
  logic        reading;
  logic [3:0]  index_next;
  logic [3:0]  index_q;
  logic [1:0]  start_q;
  logic [2:0]  slot_q;
  logic [1:0]  kind_q;
  logic [11:0] lambda_q;
  logic [13:0] lambda3_q;
  logic [3:0]  tag_q;
  logic [4:0]  na_q;
  logic [4:0]  nb_q;
  logic        na_avail_q;
  logic        nb_avail_q;
  logic        na_prev_q;
  logic        nb_prev_q;

  assign reading     = term_start || scanning;
  assign index_next  = reading ? index_q + 1'b1 : index_q;
  assign state_slot  = term_start ? term_slot : slot_q;
  assign state_index = index_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      index_q  <= '0;
      start_q  <= '0;
    end else begin
      start_q <= {start_q[0], term_start};
      index_q <= index_next;
      if (reading)
        scanning <= index_q != 4'd15;
    end
  end

  // Block fields, loaded at the start
  logic start_clk;

  tq_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (term_start),
    .test_enable (test_enable),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q     <= '0;
      kind_q     <= '0;
      lambda_q   <= '0;
      lambda3_q  <= '0;
      tag_q      <= '0;
      na_q       <= '0;
      nb_q       <= '0;
      na_avail_q <= 1'b0;
      nb_avail_q <= 1'b0;
      na_prev_q  <= 1'b0;
      nb_prev_q  <= 1'b0;
    end else begin
      slot_q     <= term_slot;
      kind_q     <= term_kind;
      lambda_q   <= term_lambda;
      lambda3_q  <= 14'(term_lambda) + {1'b0, term_lambda, 1'b0};
      tag_q      <= term_tag;
      na_q       <= term_na;
      nb_q       <= term_nb;
      na_avail_q <= term_na_avail;
      nb_avail_q <= term_nb_avail;
      na_prev_q  <= term_na_prev;
      nb_prev_q  <= term_nb_prev;
    end
  end

  // ==============================================================
  // nC class
  // ==============================================================

  // The class is taken two cycles after the start, the first cycle in
  // which a previous scan that started 18 cycles earlier has its
  // TotalCoeff in res_total_coeff. It is needed from the next cycle on.
  logic [4:0] na_count;
  logic [4:0] nb_count;
  logic [5:0] pair_sum;
  logic [4:0] nc;
  logic [4:0] nc_q;
  logic [1:0] class_q;
  logic [3:0] scan_tag_q;

  assign na_count = na_prev_q ? res_total_coeff : na_q;
  assign nb_count = nb_prev_q ? res_total_coeff : nb_q;
  assign pair_sum = 6'(na_count) + 6'(nb_count) + 6'd1;

  always_comb begin
    case ({na_avail_q, nb_avail_q})
      2'b11:   nc = pair_sum[5:1];
      2'b10:   nc = na_count;
      2'b01:   nc = nb_count;
      default: nc = '0;
    endcase
  end

  logic class_clk;

  tq_clock_gate u_class_gate (
    .clk         (clk),
    .enable      (start_q[1]),
    .test_enable (test_enable),
    .gated_clk   (class_clk)
  );

  always_ff @(posedge class_clk or negedge rst_n) begin
    if (!rst_n) begin
      nc_q       <= '0;
      class_q    <= '0;
      scan_tag_q <= '0;
    end else begin
      nc_q       <= nc;
      class_q    <= nc_class(nc);
      scan_tag_q <= tag_q;
    end
  end

  // ==============================================================
  // Scan pipeline
  // ==============================================================

  logic [3:0] pipe_valid;
  logic       pipe_clk;
  logic       partial_clk;
  logic       total_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pipe_valid <= '0;
    else
      pipe_valid <= {pipe_valid[2:0], reading};
  end

  // A scan less than 18 cycles after the previous start would take its
  // nC class before the previous result is known. The check also needs
  // rst_n high at the edge before, because a simulator that samples
  // rst_n ahead of the first edge can find the synchronizer still at
  // its random start. term_start is 0 at that edge after any reset.
  assert property (@(posedge clk) disable iff (!rst_n)
                   $past(rst_n) && term_start |-> !scanning && pipe_valid[1:0] == 2'b00)
    else $error("terminal scans less than 18 cycles apart");

  // Each stage is clocked only in the cycles that carry a state
  tq_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (reading || pipe_valid[0]),
    .test_enable (test_enable),
    .gated_clk   (pipe_clk)
  );

  tq_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (pipe_valid[1]),
    .test_enable (test_enable),
    .gated_clk   (partial_clk)
  );

  tq_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (pipe_valid[2]),
    .test_enable (test_enable),
    .gated_clk   (total_clk)
  );

  typedef struct packed {
    logic [NZ_W-1:0] nonzero;
    logic [ZC_W-1:0] zeros;
    logic [3:0]      index;
  } tally_t;

  // Entry from the state file's terminal registers
  logic [3:0] entry_index_q;
  tally_t     entry_tally;

  always_ff @(posedge pipe_clk) begin
    entry_index_q <= index_q;
  end

  assign entry_tally = '{nonzero: state_entry.nonzero, zeros: state_entry.zeros, index: entry_index_q};

  // total_zeros and run_before lengths while the table is read
  logic              chroma;
  logic [3:0]        zeros_length;
  logic [5:0]        extra_length;
  logic [COST_W-1:0] extra_metric_q;
  logic [5:0]        extra_length_q;
  tally_t            extra_tally_q;

  assign chroma       = kind_q == 2'd1 || kind_q == 2'd2;
  assign zeros_length = (chroma && entry_tally.nonzero == 5'd15) ? 4'd0
                      : total_zeros_length(entry_tally.nonzero, entry_tally.zeros);
  assign extra_length = 6'(zeros_length) + run_before_length(entry_tally.nonzero, entry_tally.zeros);

  always_ff @(posedge pipe_clk) begin
    extra_metric_q <= state_entry.metric;
    extra_length_q <= extra_length;
    extra_tally_q  <= entry_tally;
  end

  // Rates are 16 lambda times a length, 8 fractional bits. A product
  // adds the multiples 0, 1, 2 or 3 lambda that the radix-4 digits of
  // the length pick.
  function automatic logic [17:0] times_lambda(input logic [11:0] lambda,
                                               input logic [13:0] lambda3,
                                               input logic [5:0]  length);
    logic [3:0][13:0] multiple;
    multiple     = {lambda3, {1'b0, lambda, 1'b0}, {2'b00, lambda}, 14'd0};
    times_lambda = 18'(multiple[length[1:0]])
                 + 18'({multiple[length[3:2]], 2'd0})
                 + 18'({multiple[length[5:4]], 4'd0});
  endfunction

  logic [17:0]     extra_rate;
  logic [COST_W:0] partial_q;
  tally_t          partial_tally_q;

  assign extra_rate = times_lambda(lambda_q, lambda3_q, extra_length_q);

  always_ff @(posedge partial_clk) begin
    partial_q       <= (COST_W+1)'(extra_metric_q) + (COST_W+1)'({extra_rate, 4'd0});
    partial_tally_q <= extra_tally_q;
  end

  // coeff_token length of the block's nC class
  logic [4:0]          token_length;
  logic [COST_W:0]     total_q;
  logic [16:0]         token_rate_q;
  tally_t              total_tally_q;

  assign token_length = table_rdata[5*class_q +: 5];

  always_ff @(posedge total_clk) begin
    total_q       <= partial_q;
    token_rate_q  <= 17'(times_lambda(lambda_q, lambda3_q, {1'b0, token_length}));
    total_tally_q <= partial_tally_q;
  end

  // ==============================================================
  // Best state
  // ==============================================================

  logic [COST_W+1:0] cost_sum;
  logic [COST_W-1:0] cost;
  logic              better;
  logic              last;
  logic [COST_W-1:0] best_cost_q;
  tally_t            best_tally_q;
  logic              best_clk;
  logic              result_clk;

  assign cost_sum = (COST_W+2)'(total_q) + (COST_W+2)'({token_rate_q, 4'd0});
  assign cost     = (cost_sum[COST_W+1:COST_W] != 2'd0) ? COST_MAX : cost_sum[COST_W-1:0];

  // Ties keep the lower state index, which was scanned first
  assign better = total_tally_q.index == 4'd0 || cost < best_cost_q;
  assign last   = pipe_valid[3] && total_tally_q.index == 4'd15;

  tq_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (pipe_valid[3]),
    .test_enable (test_enable),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    if (better) begin
      best_cost_q  <= cost;
      best_tally_q <= total_tally_q;
    end
  end

  assign res_trailing_ones = res_state[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      res_valid <= 1'b0;
    else
      res_valid <= last;
  end

  // Result of the last state
  tq_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (last),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_tag           <= '0;
      res_state         <= '0;
      res_total_coeff   <= '0;
      res_total_zeros   <= '0;
      res_nc            <= '0;
      res_cost          <= '0;
    end else begin
      res_tag <= scan_tag_q;
      res_nc  <= nc_q;
      if (better) begin
        res_state         <= total_tally_q.index;
        res_total_coeff   <= total_tally_q.nonzero;
        res_total_zeros   <= total_tally_q.zeros;
        res_cost          <= cost;
      end else begin
        res_state         <= best_tally_q.index;
        res_total_coeff   <= best_tally_q.nonzero;
        res_total_zeros   <= best_tally_q.zeros;
        res_cost          <= best_cost_q;
      end
    end
  end

  // ==============================================================
  // Table port
  // ==============================================================

  // Host accesses wait for an idle scan pipeline. A read returns two
  // cycles after its request, a write is done after one. A scan's
  // address comes straight from the state file's terminal registers,
  // in the cycle of its request.
  logic [6:0]  address_q;
  logic [19:0] din_q;

  assign table_addr = {1'b0, pipe_valid[0] ? {state_entry.nonzero, entry_index_q[1:0]} : address_q};
  assign table_din  = {12'd0, din_q};

  logic       host_busy;
  logic [1:0] host_wait;
  logic       host_read_q;
  logic       host_issue;

  assign host_issue = host_req && !host_busy && !host_ack && !reading && pipe_valid == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_men  <= 1'b0;
      table_wen  <= 1'b0;
      table_ren  <= 1'b0;
    end else if (reading) begin
      table_men  <= 1'b1;
      table_wen  <= 1'b0;
      table_ren  <= 1'b1;
    end else if (host_issue) begin
      table_men  <= 1'b1;
      table_wen  <= host_write;
      table_ren  <= !host_write;
    end else begin
      table_men  <= 1'b0;
      table_wen  <= 1'b0;
      table_ren  <= 1'b0;
    end
  end

  // Host access registers, clocked from the issue to the acknowledge
  logic host_clk;

  tq_clock_gate u_host_gate (
    .clk         (clk),
    .enable      (host_issue || host_busy || host_ack),
    .test_enable (test_enable),
    .gated_clk   (host_clk)
  );

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      address_q <= '0;
      din_q     <= '0;
    end else if (host_issue) begin
      address_q <= host_addr;
      if (host_write)
        din_q <= host_wdata;
    end
  end

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_busy   <= 1'b0;
      host_wait   <= '0;
      host_read_q <= 1'b0;
      host_ack    <= 1'b0;
      host_rdata  <= '0;
    end else begin
      host_ack <= 1'b0;
      if (host_issue) begin
        host_busy   <= 1'b1;
        host_read_q <= !host_write;
        host_wait   <= host_write ? 2'd0 : 2'd2;
      end else if (host_busy) begin
        if (host_wait == 2'd0) begin
          host_busy <= 1'b0;
          host_ack  <= 1'b1;
          if (host_read_q)
            host_rdata <= table_rdata[19:0];
        end else begin
          host_wait <= host_wait - 1'b1;
        end
      end
    end
  end

endmodule
