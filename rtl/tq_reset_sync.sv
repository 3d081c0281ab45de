// ==============================================================
// tq_reset_sync.sv
// Reset synchronizer with scan bypass
// ==============================================================

module tq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic       chain_reset_n;
  logic [1:0] chain;

  // scan_mode keeps the chain out of reset so that it can shift
  assign chain_reset_n = rst_n | scan_mode;

  always_ff @(posedge clk or negedge chain_reset_n) begin
    if (!chain_reset_n)
      chain <= 2'b00;
    else
      chain <= {chain[0], 1'b1};
  end

  assign rst_sync_n = chain[1] | scan_mode;

endmodule
