// ==============================================================
// scan_gates_tb.sv
// Clock gates against the top-level scan_en
// ==============================================================

`timescale 1ns / 1ps

// ==============================================================
// Checker bound into every clock gate cell
// ==============================================================

// While the top-level scan_en is 1, the gate must pass every rising edge
// of its clock whatever its enable is. While it is 0, the gate must hold
// back every edge at which its enable is 0. The check never reads the
// gate's own test_enable, so a unit that feeds it anything other than
// scan_en (inverted, tied, or scan_mode) fails one of the two.
module scan_gate_check (
  input logic clk,
  input logic enable,
  input logic gated_clk
);

  bit          test_level    = 1'b0;
  bit          sampled       = 1'b0;
  bit          seen_closed   = 1'b0;
  bit          reported      = 1'b0;
  int unsigned edges_checked = 0;

  initial
    scan_gates_tb.gates++;

  // scan_en must have stood still through the low phase before the edge
  always @(negedge clk) begin
    test_level = scan_gates_tb.scan_en;
    sampled = scan_gates_tb.checking;
  end

  always @(posedge clk) begin
    bit level;
    bit closed;
    level = test_level;
    closed = enable === 1'b0;
    if (sampled && scan_gates_tb.scan_en === level && (level || closed)) begin
      #(0.1);
      if (level) begin
        edges_checked++;
        if (edges_checked == 1)
          scan_gates_tb.gates_checked++;
        if (closed && !seen_closed) begin
          seen_closed = 1'b1;
          scan_gates_tb.gates_closed++;
        end
      end
      if (gated_clk !== level) begin
        if (level)
          scan_gates_tb.held_back++;
        else
          scan_gates_tb.passed++;
        if (!reported)
          $display("ERROR at %0.3f ns: %m %s a clock edge with scan_en at %b and enable %b", $realtime,
                   level ? "held back" : "passed", level, enable);
        reported = 1'b1;
      end
    end
  end

endmodule

// ==============================================================
// Testbench
// ==============================================================

module scan_gates_tb;

  localparam real CLK_PERIOD  = 6.734;
  localparam real HCLK_PERIOD = 10.0;
  localparam int  CYCLES      = 400;
  localparam int  CAPTURE     = 100;

  // Checks start once both resets have been released. The checkers
  // keep the counts.
  bit          checking      = 1'b0;
  int unsigned gates         = 0;
  int unsigned gates_checked = 0;
  int unsigned gates_closed  = 0;
  int unsigned held_back     = 0;
  int unsigned passed        = 0;

  // ============================================================
  // Ports
  // ============================================================

  logic        clk           = 1'b0;
  logic        rst_n         = 1'b0;
  logic        hclk          = 1'b0;
  logic        hresetn       = 1'b0;
  logic        coef_valid    = 1'b0;
  wire         coef_ready;
  logic [71:0] coef_data     = '0;
  wire         lvl_valid;
  logic        lvl_ready     = 1'b1;
  wire  [63:0] lvl_data;
  logic        ahb_hsel      = 1'b0;
  logic [11:0] ahb_haddr     = '0;
  logic [1:0]  ahb_htrans    = '0;
  logic        ahb_hwrite    = 1'b0;
  logic [2:0]  ahb_hsize     = 3'd2;
  logic [2:0]  ahb_hburst    = '0;
  logic [3:0]  ahb_hprot     = '0;
  logic        ahb_hmastlock = 1'b0;
  logic        ahb_hready    = 1'b1;
  logic [31:0] ahb_hwdata    = '0;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  logic        bist_en       = 1'b0;
  logic [2:0]  bist_sel      = '0;
  logic        bist_men      = 1'b0;
  logic        bist_wen      = 1'b0;
  logic        bist_ren      = 1'b0;
  logic [7:0]  bist_addr     = '0;
  logic [63:0] bist_din      = '0;
  wire  [63:0] bist_dout;
  logic        scan_en       = 1'b0;
  logic        scan_mode     = 1'b0;
  logic [7:0]  scan_in       = '0;
  wire  [7:0]  scan_out;

  wigton_tq dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready),
    .coef_data     (coef_data),
    .lvl_valid     (lvl_valid),
    .lvl_ready     (lvl_ready),
    .lvl_data      (lvl_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .bist_en       (bist_en),
    .bist_sel      (bist_sel),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_dout     (bist_dout),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Every tq_clock_gate holds one sg13g2_slgcp_1. The checker is bound
  // into the cell rather than the wrapper, because the mutant check reads
  // the RTL flattened, where only the cells remain.
  bind sg13g2_slgcp_1 scan_gate_check u_scan_gate_check (
    .clk       (CLK),
    .enable    (GATE),
    .gated_clk (GCLK)
  );

  // ============================================================
  // Clocks
  // ============================================================

  initial
    forever #(CLK_PERIOD / 2.0) clk = ~clk;

  // hclk starts late so that its edges drift across those of clk
  initial begin
    #3.1;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // ============================================================
  // Run
  // ============================================================

  // The design is reset in functional mode first, because scan_mode
  // holds the reset synchronizers' outputs inactive, and the idle design
  // then keeps its enables low. scan_en and scan_mode rise together
  // between clock edges, as in shift mode, and scan_en alone falls for
  // the last cycles, as in a capture cycle.
  initial begin
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    repeat (8) @(posedge clk);
    checking = 1'b1;
    #(CLK_PERIOD * 0.3);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    repeat (CYCLES) @(posedge clk);
    #(CLK_PERIOD * 0.3);
    scan_en = 1'b0;
    repeat (CAPTURE) @(posedge clk);
    #(CLK_PERIOD * 0.3);

    $display("clock gates %0d, checked with scan_en at 1 %0d, closed by their enable then %0d", gates,
             gates_checked, gates_closed);
    $display("edges held back with scan_en at 1 %0d, passed with scan_en and enable at 0 %0d", held_back, passed);
    if (gates == 0 || gates_checked != gates || held_back != 0 || passed != 0) begin
      $display("BENCH FAIL %0d of %0d clock gates checked, %0d edges held back and %0d passed", gates_checked,
               gates, held_back, passed);
      $error("scan gate check failed");
    end else
      $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(CLK_PERIOD * (CYCLES + CAPTURE + 200));
    $display("BENCH FAIL watchdog: the run did not end");
    $error("watchdog");
    $finish;
  end

endmodule
