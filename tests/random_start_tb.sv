// ==============================================================
// random_start_tb.sv
// Blocks at full rate after a random start
// ==============================================================

`timescale 1ns/1ps

module random_start_tb;

  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_LAMBDA = 12'h00C;
  localparam logic [11:0] ADDR_BLOCKS = 12'h014;
  localparam logic [11:0] ADDR_TABLE  = 12'h400;
  localparam int          TABLE_WORDS = 68;
  localparam int          BLOCKS      = 96;
  localparam logic [31:0] IDLE        = 32'h1;
  localparam logic [31:0] DRAINED     = 32'h8;
  localparam time         TIMEOUT     = 200us;

  // ==============================================================
  // Clocks, resets and the design
  // ==============================================================

  logic        clk     = 1'b0;
  logic        hclk    = 1'b0;
  logic        rst_n   = 1'b0;
  logic        hresetn = 1'b0;
  logic        scan_en = 1'b1;

  always #3.367 clk  = ~clk;
  always #5.0   hclk = ~hclk;

  logic        coef_valid = 1'b0;
  logic [71:0] coef_data  = '0;
  wire         coef_ready;
  wire         lvl_valid;
  wire  [63:0] lvl_data;

  logic        ahb_hsel   = 1'b0;
  logic [11:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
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
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready),
    .coef_data     (coef_data),
    .lvl_valid     (lvl_valid),
    .lvl_ready     (1'b1),
    .lvl_data      (lvl_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hwdata    (ahb_hwdata),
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
    .scan_en       (scan_en),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // ==============================================================
  // Register access
  // ==============================================================

  int unsigned errors = 0;

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    // Address phase
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;

    // Data phase
    while (ahb_hreadyout !== 1'b1)
      @(negedge hclk);
    rdata = ahb_hrdata;
    if (ahb_hresp !== 1'b0) begin
      errors++;
      $error("random: access to %03h got an ERROR response", address);
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, address, wdata, unused);
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] wanted, input string when);
    logic [31:0] value;
    access(1'b0, address, 32'd0, value);
    if (value !== wanted) begin
      errors++;
      $error("random: register %03h reads %08h %s, expected %08h", address, value, when, wanted);
    end
  endtask

  // ==============================================================
  // Blocks
  // ==============================================================

  // Macroblocks in order, 16 luma blocks then 4 Cb and 4 Cr, with small
  // random magnitudes so that most blocks keep a few levels. The first
  // half is sent back to back and waits in the ring, the second half
  // comes 18 to 25 cycles apart and is dispatched from the port.
  function automatic logic [13:0] block_header(int unsigned serial);
    int unsigned place;
    int unsigned macroblock;
    logic [1:0]  kind;
    logic [3:0]  index;

    macroblock = serial / 24;
    place      = serial % 24;
    kind       = (place < 16) ? 2'd0 : (place < 20) ? 2'd1 : 2'd2;
    index      = (place < 16) ? 4'(place) : 4'((place - 16) % 4);
    return {4'd0, 1'b0, macroblock != 0, 1'b0, serial == 0, index, kind};
  endfunction

  function automatic logic [28:0] coefficient();
    logic [17:0] magnitude;
    magnitude = ($urandom_range(0, 2) == 0) ? 18'($urandom_range(0, 1500)) : 18'($urandom_range(0, 100));
    return {1'($urandom_range(0, 1)), 10'(magnitude >> 8), magnitude};
  endfunction

  int unsigned sent     = 0;
  int unsigned received = 0;

  task automatic send_block(int unsigned serial);
    logic [13:0] header;
    header = block_header(serial);
    for (int beat = 0; beat < 8; beat++) begin
      @(negedge clk);
      coef_valid = 1'b1;
      coef_data  = {header, coefficient(), coefficient()};
      @(posedge clk);
      while (coef_ready !== 1'b1)
        @(posedge clk);
    end
    sent++;
  endtask

  // Header beats, each followed by four level beats when its TotalCoeff
  // is not 0
  int unsigned levels_due = 0;

  always @(posedge clk) begin
    if (rst_n && lvl_valid) begin
      if (levels_due != 0) begin
        levels_due--;
      end else begin
        received++;
        levels_due = (lvl_data[4:0] != 5'd0) ? 4 : 0;
      end
    end
  end

  // ==============================================================
  // Sequence
  // ==============================================================

  initial begin
    #TIMEOUT;
    $fatal(1, "random: FAIL, time-out with %0d of %0d blocks sent and %0d received", sent, BLOCKS, received);
  end

  // Both resets are low from time 0. The simulator resets a register
  // only on an edge of its reset or its clock, and a reset that starts
  // low has no edge, so scan_en opens every clock gate for the first
  // two edges of each clock. Each register then takes its reset, as it
  // would from the reset level alone in silicon.
  initial begin
    fork
      repeat (2) @(posedge clk);
      repeat (2) @(posedge hclk);
    join
    @(negedge clk);
    scan_en = 1'b0;
    repeat (4) @(posedge clk);
    fork
      @(posedge clk) rst_n <= 1'b1;
      @(posedge hclk) hresetn <= 1'b1;
    join
    repeat (4) @(posedge clk);

    check_register(ADDR_STATUS, DRAINED | IDLE, "after reset");
    for (int word = 0; word < TABLE_WORDS; word++)
      write_register(ADDR_TABLE + 12'(4 * word), 32'($urandom_range(0, 20'hfffff)));
    write_register(ADDR_LAMBDA, 32'($urandom_range(1, 12'hfff)));
    write_register(ADDR_CTRL, 32'h1);

    for (int serial = 0; serial < BLOCKS; serial++) begin
      send_block(serial);
      if (serial >= BLOCKS / 2) begin
        @(negedge clk);
        coef_valid = 1'b0;
        repeat ($urandom_range(9, 16)) @(negedge clk);
      end
    end
    @(negedge clk);
    coef_valid = 1'b0;
    wait (received == BLOCKS && levels_due == 0);

    repeat (8) @(posedge clk);
    check_register(ADDR_BLOCKS, BLOCKS, "after the last block");
    if (errors != 0)
      $fatal(1, "random: FAIL, %0d checks failed", errors);
    $display("random: %0d blocks sent and %0d received", sent, received);
    $finish;
  end

endmodule
