// ==============================================================
// tq_sram_256x48.sv
// 256x48 SRAM with read capture register
// ==============================================================

module tq_sram_256x48 (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             func_men,
  input  logic             func_wen,
  input  logic             func_ren,
  input  logic [7:0]       func_addr,
  input  logic [47:0]      func_din,
  output logic [47:0]      rdata,

  input  logic             test_hold,
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [7:0]       bist_addr,
  input  logic [47:0]      bist_din
);

  logic             macro_men;
  logic [47:0]      macro_dout;
  logic             read_request;
  logic             read_pending;
  logic             capture_clk;

  // Macro
  assign macro_men = func_men & ~test_hold;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (func_wen),
    .A_REN       (func_ren),
    .A_ADDR      (func_addr),
    .A_DIN       (func_din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({48{1'b1}})
  );

  // Read tracking, same port choice as the macro
  assign read_request = bist_en ? (bist_men & bist_ren) : (macro_men & func_ren);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= read_request;
  end

  // Capture register
  tq_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n)
      rdata <= '0;
    else
      rdata <= macro_dout;
  end

endmodule
