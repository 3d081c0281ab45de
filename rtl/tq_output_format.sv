// ==============================================================
// tq_output_format.sv
// Header and level beats behind the output FIFO
// ==============================================================

module tq_output_format (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  input  logic                head_valid,
  input  tq_pkg::block_head_t head,
  input  logic                level_valid,
  input  logic [15:0]         level,

  output logic                lvl_valid,
  input  logic                lvl_ready,
  output logic [63:0]         lvl_data,
  output logic                block_done,
  output logic                beat_taken
);

  import tq_pkg::*;

  // The output register is the FIFO's first entry
  localparam int STORE   = OUTPUT_DEPTH - 1;
  localparam int STORE_W = $clog2(STORE);

  // ==============================================================
  // Beat assembly
  // ==============================================================

  logic [3:0]      position;
  logic [2:0][15:0] lanes;
  logic            lane_clk;
  logic            beat_valid;
  logic [63:0]     beat_data;
  logic            beat_last;

  tq_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (level_valid && position[1:0] != 2'd3),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lanes[position[1:0]] <= level;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      position <= '0;
    else if (level_valid)
      position <= position + 1'b1;
  end

  // A header and a full level beat never meet: the header comes with
  // position 0, and level beats with positions 3, 7, 11 and 15.
  always_comb begin
    if (head_valid) begin
      beat_valid = 1'b1;
      beat_data  = {4'd0, head};
      beat_last  = head.total_coeff == '0;
    end else begin
      beat_valid = level_valid && position[1:0] == 2'd3;
      beat_data  = {level, lanes[2], lanes[1], lanes[0]};
      beat_last  = position == 4'd15;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) head_valid |-> !(level_valid && position[1:0] == 2'd3))
    else $error("header and level beat in one cycle");

  // ==============================================================
  // FIFO
  // ==============================================================

  logic [64:0]        store_entry [STORE];
  logic [STORE_W-1:0] store_head;
  logic [STORE_W-1:0] store_tail;
  logic [STORE_W:0]   store_count;
  logic               out_last;
  logic               out_free;
  logic               store_push;
  logic               store_pop;
  logic               out_load;

  assign out_free   = !lvl_valid || lvl_ready;
  assign store_pop  = out_free && store_count != '0;
  assign out_load   = store_pop || (out_free && beat_valid);
  assign store_push = beat_valid && !(out_free && store_count == '0);

  for (genvar e = 0; e < STORE; e++) begin : g_store
    logic entry_clk;

    tq_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (store_push && store_tail == STORE_W'(e)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [64:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= {beat_last, beat_data};
    end

    assign store_entry[e] = entry;
  end

  // Pointers and count, clocked on a push or a pop
  logic pointer_clk;

  tq_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (store_push || store_pop),
    .test_enable (test_enable),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_head  <= '0;
      store_tail  <= '0;
      store_count <= '0;
    end else begin
      if (store_push)
        store_tail <= (store_tail == STORE_W'(STORE - 1)) ? '0 : store_tail + 1'b1;
      if (store_pop)
        store_head <= (store_head == STORE_W'(STORE - 1)) ? '0 : store_head + 1'b1;
      store_count <= store_count + (STORE_W+1)'(store_push) - (STORE_W+1)'(store_pop);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) store_push |-> store_count != (STORE_W+1)'(STORE) || store_pop)
    else $error("output FIFO overrun");

  // Output register
  logic out_clk;

  tq_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (store_pop)
      {out_last, lvl_data} <= store_entry[store_head];
    else
      {out_last, lvl_data} <= {beat_last, beat_data};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      lvl_valid <= 1'b0;
    else if (out_free)
      lvl_valid <= out_load;
  end

  assign beat_taken = lvl_valid && lvl_ready;
  assign block_done = beat_taken && out_last;

endmodule
