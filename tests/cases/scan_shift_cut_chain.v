// ==============================================================
// scan_shift_cut_chain.v
// Eight short scan chains, chain 2 cut
// ==============================================================

module wigton_tq (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       hclk,
  input  wire       hresetn,
  input  wire       scan_en,
  input  wire       scan_mode,
  input  wire [7:0] scan_in,
  output wire [7:0] scan_out
);

  genvar chain;
  genvar stage;

  for (chain = 0; chain < 8; chain = chain + 1) begin : g_chain
    wire [3:0] q;

    for (stage = 0; stage < 4; stage = stage + 1) begin : g_flop
      wire scan_data;

      // The third flop of chain 2 takes a constant instead of the
      // second flop's output.
      if (stage == 0)
        assign scan_data = scan_in[chain];
      else if (chain == 2 && stage == 2)
        assign scan_data = 1'b0;
      else
        assign scan_data = q[stage - 1];

      sg13g2_sdfrbpq_1 u_flop (
        .Q       (q[stage]),
        .CLK     (chain == 7 ? hclk : clk),
        .D       (1'b0),
        .RESET_B (chain == 7 ? hresetn : rst_n),
        .SCD     (scan_data),
        .SCE     (scan_en)
      );
    end

    assign scan_out[chain] = q[3];
  end

endmodule
