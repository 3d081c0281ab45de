// ==============================================================
// reset_xcheck_tb.sv
// Control outputs known from reset on
// ==============================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES  = 64;

  // ==============================================================
  // Design at rest
  // ==============================================================

  logic        clk  = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n   = 1'b0;
  logic        hresetn = 1'b0;
  logic        checking = 1'b0;

  always #3.367 clk  = ~clk;
  always #5.0   hclk = ~hclk;

  wire         coef_ready;
  wire         lvl_valid;
  wire  [63:0] lvl_data;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [63:0] bist_dout;
  wire  [7:0]  scan_out;

  wigton_tq dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .coef_valid    (1'b0),
    .coef_ready    (coef_ready),
    .coef_data     (72'd0),
    .lvl_valid     (lvl_valid),
    .lvl_ready     (1'b1),
    .lvl_data      (lvl_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (1'b1),
    .ahb_hwdata    (32'd0),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .bist_en       (1'b0),
    .bist_sel      (3'd0),
    .bist_men      (1'b0),
    .bist_wen      (1'b0),
    .bist_ren      (1'b0),
    .bist_addr     (8'd0),
    .bist_din      (64'd0),
    .bist_dout     (bist_dout),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // ==============================================================
  // Checks
  // ==============================================================

  // The SRAM enables are checked by a watcher bound into every SRAM,
  // whatever its instance is called in the RTL or the netlist.
  int unknown_ports = 0;
  int unknown_srams = 0;
  int watched_srams = 0;

  always @(negedge clk) begin
    if (checking && $isunknown({coef_ready, lvl_valid})) begin
      if (unknown_ports == 0)
        $error("reset: coef_ready %b, lvl_valid %b at %0t", coef_ready, lvl_valid, $time);
      unknown_ports++;
    end
  end

  always @(negedge hclk) begin
    if (checking && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      if (unknown_ports == 0)
        $error("reset: ahb_hreadyout %b, ahb_hresp %b at %0t", ahb_hreadyout, ahb_hresp, $time);
      unknown_ports++;
    end
  end

  // ==============================================================
  // Sequence
  // ==============================================================

  // Both resets are asserted from the start, checking starts two edges
  // of each clock later, and both are released in step with their
  // clocks, as the fabric does.
  initial begin
    repeat (2) @(posedge hclk);
    repeat (2) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    fork
      @(posedge clk) rst_n <= 1'b1;
      @(posedge hclk) hresetn <= 1'b1;
    join
    repeat (IDLE_CYCLES) @(posedge clk);
    if (watched_srams != 6)
      $error("reset: %0d SRAMs watched, not 6", watched_srams);
    if (unknown_ports || unknown_srams)
      $error("reset: %0d unknown control outputs and %0d unknown SRAM enables seen", unknown_ports, unknown_srams);
    else
      $display("reset: coef_ready, lvl_valid, ahb_hreadyout, ahb_hresp and every SRAM's enables known through reset and %0d idle cycles", IDLE_CYCLES);
    $finish;
  end

endmodule

// ==============================================================
// SRAM enables
// ==============================================================

module reset_xcheck_sram (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN,
  input logic A_BIST_EN,
  input logic A_BIST_MEN,
  input logic A_BIST_WEN,
  input logic A_BIST_REN
);

  initial reset_xcheck_tb.watched_srams++;

  always @(negedge A_CLK) begin
    if (reset_xcheck_tb.checking
        && $isunknown({A_MEN, A_WEN, A_REN, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN})) begin
      if (reset_xcheck_tb.unknown_srams == 0)
        $error("reset: %m sees MEN %b WEN %b REN %b BIST_EN %b BIST_MEN %b BIST_WEN %b BIST_REN %b at %0t",
               A_MEN, A_WEN, A_REN, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, $time);
      reset_xcheck_tb.unknown_srams++;
    end
  end

endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist reset_xcheck_sram u_reset_xcheck (.*);
bind RM_IHPSG13_1P_256x48_c2_bm_bist reset_xcheck_sram u_reset_xcheck (.*);
bind RM_IHPSG13_1P_256x32_c2_bm_bist reset_xcheck_sram u_reset_xcheck (.*);
