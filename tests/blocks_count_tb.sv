// ==============================================================
// blocks_count_tb.sv
// BLOCKS counter across both upper-half carries
// ==============================================================

`timescale 1ns/1ps

module blocks_count_tb;

  localparam logic [11:0] BLOCKS_ADDRESS = 12'h014;
  localparam int          SETTLE_CYCLES  = 4;
  localparam time         TIMEOUT        = 3ms;

  // ==============================================================
  // Clocks, resets and the slave
  // ==============================================================

  logic        clk        = 1'b0;
  logic        hclk       = 1'b0;
  logic        rst_n      = 1'b0;
  logic        hresetn    = 1'b0;
  logic        block_done = 1'b0;

  always #3.367 clk  = ~clk;
  always #5.0   hclk = ~hclk;

  logic        ahb_hsel   = 1'b0;
  logic [11:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         host_req;

  // The slave is the only one on the bus, so hready is its own
  // hreadyout. host_ack follows host_req, as a table port that
  // answers at once.
  tq_ahb_slave #(
    .CONTEXTS (2)
  ) dut (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (1'b0),
    .ahb_hsize          (3'd2),
    .ahb_hburst         (3'd0),
    .ahb_hprot          (4'd0),
    .ahb_hmastlock      (1'b0),
    .ahb_hready         (ahb_hreadyout),
    .ahb_hwdata         (32'd0),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_mode          (1'b0),
    .scan_en            (1'b0),
    .cfg_enable         (),
    .cfg_lambda         (),
    .cfg_pic_width      (),
    .status_drained     (1'b1),
    .status_bist_active (1'b0),
    .bist_start         (1'b0),
    .block_done         (block_done),
    .host_req           (host_req),
    .host_write         (),
    .host_addr          (),
    .host_wdata         (),
    .host_ack           (host_req),
    .host_rdata         (20'd0)
  );

  // ==============================================================
  // Blocks and reads
  // ==============================================================

  int unsigned sent   = 0;
  int unsigned reads  = 0;
  int unsigned errors = 0;

  // Blocks in bursts with idle gaps
  task automatic send_until(int unsigned target, int unsigned burst, int unsigned gap);
    int unsigned in_burst;
    in_burst = 0;
    while (sent < target) begin
      @(negedge clk);
      block_done = 1'b1;
      sent++;
      in_burst++;
      if (in_burst == burst && sent < target) begin
        in_burst = 0;
        repeat (gap) begin
          @(negedge clk);
          block_done = 1'b0;
        end
      end
    end
    @(negedge clk);
    block_done = 1'b0;
  endtask

  task automatic idle(int unsigned cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // One read of BLOCKS, compared with the blocks sent
  task automatic check_blocks();
    logic [31:0] value;
    logic [31:0] wanted;

    idle(SETTLE_CYCLES);

    // Address phase
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = BLOCKS_ADDRESS;
    ahb_htrans = 2'b10;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;

    // Data phase
    while (ahb_hreadyout !== 1'b1)
      @(negedge hclk);
    value  = ahb_hrdata;
    wanted = sent;
    reads++;
    if (ahb_hresp !== 1'b0 || value !== wanted) begin
      errors++;
      $error("blocks: FAIL after %0d blocks BLOCKS reads 0x%08h with hresp %b, expected 0x%08h", sent, value, ahb_hresp, wanted);
    end else begin
      $display("blocks: after %0d blocks BLOCKS reads 0x%08h", sent, value);
    end
    @(negedge hclk);
  endtask

  // ==============================================================
  // Sequence
  // ==============================================================

  initial begin
    #TIMEOUT;
    $fatal(1, "blocks: FAIL, time-out after %0d blocks and %0d reads", sent, reads);
  end

  initial begin
    repeat (4) @(posedge clk);
    fork
      @(posedge clk) rst_n <= 1'b1;
      @(posedge hclk) hresetn <= 1'b1;
    join
    idle(4);
    check_blocks();

    // Long runs, then short runs with longer gaps
    send_until(40000, 250, 1);
    send_until(65000, 7, 3);
    send_until(65530, 1, 1);

    // First carry, with idle cycles at 0xfffe, 0xffff and 0x10000
    send_until(65534, 2, 5);
    idle(3);
    check_blocks();
    send_until(65535, 1, 0);
    idle(3);
    check_blocks();
    send_until(65536, 1, 0);
    idle(3);
    check_blocks();
    send_until(65537, 1, 0);
    check_blocks();

    // Second carry inside one unbroken run
    send_until(131000, 13, 2);
    send_until(131073, 73, 0);
    check_blocks();

    if (errors != 0)
      $fatal(1, "blocks: FAIL, %0d of %0d reads of BLOCKS differ", errors, reads);
    $display("blocks: PASS, %0d reads of BLOCKS match the %0d blocks sent", reads, sent);
    $finish;
  end

endmodule
