// ==============================================================
// scan_shift_tb.sv
// Shift test of every scan chain of a netlist
// ==============================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS and CHAIN_LENGTH, from the chain report of the stitch
  `include "scan_chains.svh"

  localparam int  CHECKED = 64;
  localparam real HALF    = 20.0;

  // ==============================================================
  // Design in shift mode
  // ==============================================================

  logic              clk       = 1'b1;
  logic              hclk      = 1'b1;
  logic              rst_n     = 1'b1;
  logic              hresetn   = 1'b1;
  logic              scan_en   = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  // Both clocks run at 25 MHz and in phase, so one loop serves the
  // chains of either.
  always #HALF clk  = ~clk;
  always #HALF hclk = ~hclk;

  wigton_tq dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==============================================================
  // Shift and compare
  // ==============================================================

  // Bit k enters each chain before rising edge k, and leaves it before
  // rising edge k + length, where it is compared. The pattern is a
  // 16-bit LFSR sequence, different for each chain.
  logic [CHAINS-1:0] sent [$];
  int                longest;
  int                mismatches [CHAINS];
  int                first_bad  [CHAINS];
  logic [15:0]       lfsr [CHAINS];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
      mismatches[chain] = 0;
      first_bad[chain]  = -1;
      lfsr[chain]       = 16'hACE1 ^ 16'(chain * 16'h1357);
    end

    for (int cycle = 0; cycle < longest + CHECKED; cycle++) begin
      logic [CHAINS-1:0] bits;
      @(negedge clk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        int age;
        age = cycle - CHAIN_LENGTH[chain];
        if (age >= 0 && age < CHECKED && scan_out[chain] !== sent[age][chain]) begin
          mismatches[chain]++;
          if (first_bad[chain] < 0)
            first_bad[chain] = age;
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        bits[chain] = lfsr[chain][0];
      end
      sent.push_back(bits);
      scan_in = bits;
    end

    // Results
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0)
        $display("scan: chain %0d, length %0d, %0d bits out as shifted in", chain, CHAIN_LENGTH[chain], CHECKED);
      else
        $error("scan: chain %0d, length %0d, %0d of %0d bits wrong, first at bit %0d",
               chain, CHAIN_LENGTH[chain], mismatches[chain], CHECKED, first_bad[chain]);
    end
    $finish;
  end

endmodule
