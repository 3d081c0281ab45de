// ==============================================================
// tq_ahb_slave.sv
// AHB-Lite register slave with handshake to clk
// ==============================================================

module tq_ahb_slave #(
  parameter int CONTEXTS = 2
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,

  output logic        cfg_enable,
  output logic [11:0] cfg_lambda,
  output logic [11:0] cfg_lambda_c,
  output logic [6:0]  cfg_pic_width,
  input  logic        status_drained,
  input  logic        status_bist_active,
  input  logic        bist_start,
  input  logic        block_done,

  output logic        host_req,
  output logic        host_write,
  output logic [6:0]  host_addr,
  output logic [19:0] host_wdata,
  input  logic        host_ack,
  input  logic [19:0] host_rdata
);

  // ID reads 0x5451, then REVISION in bits 15:8, then CONTEXTS. The
  // revision is held in tie cells that a metal-only change can swap
  // (tq_revision.sv). Release 1.2.1 is revision 1.
  logic [7:0]  revision;
  logic [31:0] id_value;

  tq_revision #(
    .VALUE (8'h01)
  ) u_revision (
    .revision (revision)
  );

  assign id_value = {16'h5451, revision, 8'(CONTEXTS)};

  // Register codes carried across with each access
  localparam logic [6:0] CODE_CTRL     = 7'd1;
  localparam logic [6:0] CODE_STATUS   = 7'd2;
  localparam logic [6:0] CODE_LAMBDA   = 7'd3;
  localparam logic [6:0] CODE_PIC_W    = 7'd4;
  localparam logic [6:0] CODE_BLOCKS   = 7'd5;
  localparam logic [6:0] CODE_LAMBDA_C = 7'd6;

  localparam int TABLE_WORDS = 68;

  // ==============================================================
  // Fabric side: address decode
  // ==============================================================

  logic [9:0] word;
  logic       transfer;
  logic       size_ok;
  logic       in_registers;
  logic       in_table;
  logic       read_only;
  logic       decode_error;
  logic       decode_id;

  assign word         = ahb_haddr[11:2];
  assign transfer     = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign size_ok      = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);
  assign in_registers = (word <= 10'h006);
  assign in_table     = (word >= 10'h100) & (word <= 10'h100 + 10'(TABLE_WORDS - 1));
  assign read_only    = (word[2:0] == 3'd0) | (word[2:0] == CODE_STATUS[2:0]) | (word[2:0] == CODE_BLOCKS[2:0]);
  assign decode_error = ~size_ok | ~(in_registers | in_table) | (ahb_hwrite & in_registers & read_only);
  assign decode_id    = in_registers & (word[2:0] == 3'd0);

  // ==============================================================
  // Fabric side: crossing logic
  // ==============================================================

  logic fabric_rst_n;

  tq_reset_sync u_fabric_reset_sync (
    .clk        (hclk),
    .rst_n      (hresetn),
    .scan_mode  (scan_mode),
    .rst_sync_n (fabric_rst_n)
  );

  // Address phase, bus side
  logic        access_pending;
  logic        access_table;
  logic [6:0]  access_index;
  logic        access_write;

  // Request and its fields, loaded as the request rises and held until
  // the next one. The fields have no reset, so that a fabric reset cannot
  // change them while the compute side may still be sampling them.
  logic        request;
  logic        request_raise;
  logic        request_tag;
  logic        request_table;
  logic [6:0]  request_index;
  logic        request_write;
  logic [19:0] request_wdata;

  // Response fields from the compute side
  logic        acknowledge;
  logic        acknowledge_sync;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        response_tag;
  logic        response_valid;

  // The acknowledge synchronizer comes out of reset at 1, so that a
  // request is raised only after the compute side is seen to have
  // closed any handshake that a fabric reset cut short.
  tq_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (fabric_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // Each request gets a new tag, and an acknowledge counts only with the
  // tag of the open request. After a compute reset the compute side may
  // answer again a request that the fabric side has already completed.
  assign request_raise  = access_pending & ~request & ~acknowledge_sync;
  assign response_valid = request & acknowledge_sync & (response_tag == request_tag);

  always_ff @(posedge hclk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      request     <= 1'b0;
      request_tag <= 1'b0;
    end else if (response_valid) begin
      request     <= 1'b0;
    end else if (request_raise) begin
      request     <= 1'b1;
      request_tag <= ~request_tag;
    end
  end

  // The slave's clock gates take scan_en as their test enable, as every
  // other gate of the block does, so that their enables are tested in
  // capture.
  logic request_clk;

  tq_clock_gate u_request_gate (
    .clk         (hclk),
    .enable      (request_raise),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_table <= access_table;
    request_index <= access_index;
    request_write <= access_write;
    request_wdata <= ahb_hwdata[19:0];
  end

  // ==============================================================
  // Fabric side: bus response
  // ==============================================================

  // These registers take hresetn directly, so the slave answers in the
  // first cycle after it. An access then waits for the crossing logic.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      access_pending <= 1'b0;
      ahb_hreadyout  <= 1'b1;
      ahb_hresp      <= 1'b0;
    end else if (access_pending) begin
      if (response_valid) begin
        access_pending <= 1'b0;
        ahb_hreadyout  <= ~response_error;
        ahb_hresp      <= response_error;
      end
    end else if (!ahb_hreadyout) begin
      ahb_hreadyout  <= 1'b1;
    end else if (transfer) begin
      if (decode_error) begin
        ahb_hreadyout  <= 1'b0;
        ahb_hresp      <= 1'b1;
      end else if (decode_id) begin
        ahb_hresp      <= 1'b0;
      end else begin
        access_pending <= 1'b1;
        ahb_hreadyout  <= 1'b0;
        ahb_hresp      <= 1'b0;
      end
    end else begin
      ahb_hresp      <= 1'b0;
    end
  end

  // Read data and access fields, clocked on a transfer or a response
  logic bus_clk;

  tq_clock_gate u_bus_gate (
    .clk         (hclk),
    .enable      (transfer | response_valid),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk or negedge hresetn) begin
    if (!hresetn) begin
      access_table <= 1'b0;
      access_index <= '0;
      access_write <= 1'b0;
      ahb_hrdata   <= '0;
    end else if (access_pending) begin
      if (response_valid)
        ahb_hrdata <= response_rdata;
    end else if (ahb_hreadyout && transfer && !decode_error) begin
      if (decode_id) begin
        ahb_hrdata <= id_value;
      end else begin
        access_table <= in_table;
        access_index <= in_table ? word[6:0] : {4'd0, word[2:0]};
        access_write <= ahb_hwrite;
      end
    end
  end

  // ==============================================================
  // Compute side: handshake
  // ==============================================================

  logic request_sync;

  tq_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // host_req marks a table access in progress and acknowledge a
  // finished one, so both low is the idle state.
  logic                   start_access;
  logic                   table_free;
  logic                   table_start;
  logic                   table_done;
  logic                   register_done;
  logic                   register_error;
  logic [31:0]            register_rdata;
  logic                   table_valid_all;
  logic                   aborted;
  logic                   bist_seen;
  logic [TABLE_WORDS-1:0] table_valid;
  logic [31:0]            blocks;

  assign start_access  = request_sync & ~host_req & ~acknowledge;
  assign table_free    = status_drained & ~status_bist_active;
  assign table_start   = start_access & request_table & table_free;
  assign register_done = start_access & ~table_start;
  assign table_done    = host_req & host_ack;

  // Register read and checks
  assign table_valid_all = &table_valid;

  always_comb begin
    case (request_index)
      CODE_CTRL:     register_rdata = {31'd0, cfg_enable};
      CODE_STATUS:   register_rdata = {28'd0, status_drained, status_bist_active, table_valid_all, table_free};
      CODE_LAMBDA:   register_rdata = {20'd0, cfg_lambda};
      CODE_PIC_W:    register_rdata = {25'd0, cfg_pic_width};
      CODE_BLOCKS:   register_rdata = blocks;
      CODE_LAMBDA_C: register_rdata = {20'd0, cfg_lambda_c};
      default:       register_rdata = '0;
    endcase
  end

  assign register_error = request_table
                        | (request_write & (request_index == CODE_CTRL) & request_wdata[0]
                           & (~table_valid_all | status_bist_active));

  // Handshake state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_req    <= 1'b0;
      acknowledge <= 1'b0;
      aborted     <= 1'b0;
      bist_seen   <= 1'b0;
    end else if (host_req) begin
      aborted   <= aborted | ~request_sync;
      bist_seen <= bist_seen | status_bist_active;
      if (host_ack) begin
        host_req    <= 1'b0;
        acknowledge <= ~aborted & request_sync;
      end
    end else if (acknowledge) begin
      if (!request_sync)
        acknowledge <= 1'b0;
    end else if (start_access) begin
      host_req    <= table_start;
      acknowledge <= ~table_start;
      aborted     <= 1'b0;
      bist_seen   <= 1'b0;
    end
  end

  // Access registers, clocked while an access starts or a table access
  // ends, and at the BIST start
  logic access_clk;

  tq_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (start_access | table_done | bist_start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  // Response fields, not reset for the same reason as the request
  // fields. The tag is taken when the access starts.
  always_ff @(posedge access_clk) begin
    if (start_access)
      response_tag <= request_tag;
    if (register_done) begin
      response_rdata <= register_rdata;
      response_error <= register_error;
    end else if (table_done) begin
      response_rdata <= {12'd0, host_rdata};
      response_error <= bist_seen | status_bist_active;
    end
  end

  // ==============================================================
  // Compute side: registers
  // ==============================================================

  logic write_ok;

  assign write_ok = register_done & request_write & ~register_error;

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_lambda <= '0;
    end else if (write_ok) begin
      case (request_index)
        CODE_CTRL:   cfg_enable <= request_wdata[0];
        CODE_LAMBDA: cfg_lambda <= request_wdata[11:0];
        default:     ;
      endcase
    end
  end

  // LAMBDA_C is written by its own code and by LAMBDA, so that software
  // that never writes it searches every block with LAMBDA. It was added
  // in the metal layers with spare flip-flops, which take the
  // free-running clock and hold their value through the scan multiplexer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cfg_lambda_c <= '0;
    else if (write_ok && (request_index == CODE_LAMBDA || request_index == CODE_LAMBDA_C))
      cfg_lambda_c <= request_wdata[11:0];
  end

  // PIC_W stays on the free-running clock. Its reset value is not 0,
  // and a simulation that starts in reset gives a gated register no
  // edge to take it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cfg_pic_width <= 7'd120;
    else if (write_ok && request_index == CODE_PIC_W)
      cfg_pic_width <= request_wdata[6:0];
  end

  // Table access through the terminal-cost unit
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_write <= 1'b0;
      host_addr  <= '0;
      host_wdata <= '0;
    end else if (table_start) begin
      host_write <= request_write;
      host_addr  <= request_index;
      host_wdata <= request_wdata;
    end
  end

  // A table write that BIST may have cut off does not count
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n)
      table_valid <= '0;
    else if (bist_start)
      table_valid <= '0;
    else if (table_done & host_write & ~bist_seen & ~status_bist_active)
      table_valid[host_addr] <= 1'b1;
  end

  // block_done comes from the output formatter across the core, so it
  // is registered here before it enables the counter. The counter is
  // split in halves, and the carry into the upper half is prepared a
  // cycle ahead from the lower half, so no 32-bit carry chain is timed.
  logic        block_done_q;
  logic        lower_full;
  logic [15:0] blocks_lower;
  logic [15:0] blocks_upper;
  logic        count_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_done_q <= 1'b0;
      lower_full   <= 1'b0;
    end else begin
      block_done_q <= block_done;
      if (block_done_q) begin
        lower_full   <= (blocks_lower == 16'hfffe);
      end
    end
  end

  tq_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (block_done_q),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_lower <= '0;
      blocks_upper <= '0;
    end else begin
      blocks_lower <= blocks_lower + 16'd1;
      blocks_upper <= blocks_upper + 16'(lower_full);
    end
  end

  assign blocks = {blocks_upper, blocks_lower};

endmodule
