// ==============================================================
// wigton_tq.sv
// Trellis quantizer top level
// ==============================================================

module wigton_tq #(
  parameter int CONTEXTS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        coef_valid,
  output logic        coef_ready,
  input  logic [71:0] coef_data,

  output logic        lvl_valid,
  input  logic        lvl_ready,
  output logic [63:0] lvl_data,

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

  input  logic        bist_en,
  input  logic [2:0]  bist_sel,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din,
  output logic [63:0] bist_dout,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import tq_pkg::*;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ==============================================================
  // Reset
  // ==============================================================

  logic rst_sync_n;

  tq_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_sync_n)
  );

  // ==============================================================
  // Nets
  // ==============================================================

  // Configuration and status
  logic        cfg_enable;
  logic [11:0] cfg_lambda;
  logic [11:0] cfg_lambda_c;
  logic [6:0]  cfg_pic_width;
  logic        status_drained;
  logic        bist_busy;
  logic        bist_start;
  logic        block_done;

  // Steps and branch costs
  logic                   step_valid;
  coef_t                  step_coef;
  logic [11:0]            step_lambda;
  step_info_t             step_info;
  logic                   bc_valid;
  branch_t [BRANCHES-1:0] bc_branch;
  step_info_t             bc_info;
  logic                   bc_empty;

  // State file and ACS units
  entry_t [15:0] read_entry;
  entry_t [15:0] write_entry;
  logic          write_valid;
  step_info_t    write_info;
  logic [31:0]   survivor;

  // Terminal scan
  logic        term_start;
  logic [2:0]  term_slot;
  logic [1:0]  term_kind;
  logic [11:0] term_lambda;
  logic [3:0]  term_tag;
  logic [4:0]  term_na;
  logic [4:0]  term_nb;
  logic        term_na_avail;
  logic        term_nb_avail;
  logic        term_na_prev;
  logic        term_nb_prev;
  logic [2:0]  state_slot;
  logic [3:0]  state_index;
  entry_t      state_entry;

  // Terminal results
  logic        res_valid;
  logic [3:0]  res_tag;
  logic [3:0]  res_state;
  logic [4:0]  res_total_coeff;
  logic [1:0]  res_trailing_ones;
  logic [3:0]  res_total_zeros;
  logic [4:0]  res_nc;
  logic [23:0] res_cost;

  // Table access
  logic        host_req;
  logic        host_write;
  logic [6:0]  host_addr;
  logic [19:0] host_wdata;
  logic        host_ack;
  logic [19:0] host_rdata;

  // Traceback
  logic        tb_read;
  logic        tb_read_urgent;
  logic        tb_read_bank;
  logic [7:0]  tb_read_addr;
  logic        tb_read_grant;
  logic        tb_release;
  logic        head_valid;
  block_head_t head;
  logic        level_valid;
  logic [15:0] level;
  logic        beat_taken;

  // SRAM functional ports, in BIST order
  logic [1:0]       coef_men;
  logic [1:0]       coef_wen;
  logic [1:0]       coef_ren;
  logic [1:0][7:0]  coef_addr;
  logic [1:0][63:0] coef_din;
  logic [1:0][63:0] coef_rdata;
  logic [1:0]       surv_men;
  logic [1:0]       surv_wen;
  logic [1:0]       surv_ren;
  logic [1:0][7:0]  surv_addr;
  logic [31:0]      surv_din;
  logic [1:0][31:0] surv_rdata;
  logic             line_men;
  logic             line_wen;
  logic             line_ren;
  logic [7:0]       line_addr;
  logic [47:0]      line_din;
  logic [47:0]      line_rdata;
  logic             table_men;
  logic             table_wen;
  logic             table_ren;
  logic [7:0]       table_addr;
  logic [31:0]      table_din;
  logic [31:0]      table_rdata;

  // SRAM test ports
  logic [5:0]       sram_test_hold;
  logic [5:0]       sram_bist_en;
  logic [5:0]       sram_bist_men;
  logic [5:0]       sram_bist_wen;
  logic [5:0]       sram_bist_ren;
  logic [5:0][7:0]  sram_bist_addr;
  logic [5:0][63:0] sram_bist_din;
  logic [5:0][63:0] sram_rdata;

  assign sram_rdata[0] = coef_rdata[0];
  assign sram_rdata[1] = coef_rdata[1];
  assign sram_rdata[2] = {32'd0, surv_rdata[0]};
  assign sram_rdata[3] = {32'd0, surv_rdata[1]};
  assign sram_rdata[4] = {16'd0, line_rdata};
  assign sram_rdata[5] = {32'd0, table_rdata};

  // ==============================================================
  // Input buffer
  // ==============================================================

  tq_input_buffer #(
    .CONTEXTS (CONTEXTS)
  ) u_input_buffer (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .test_enable     (scan_en),
    .coef_valid      (coef_valid),
    .coef_ready      (coef_ready),
    .coef_data       (coef_data),
    .cfg_enable      (cfg_enable),
    .cfg_lambda      (cfg_lambda),
    .cfg_lambda_c    (cfg_lambda_c),
    .cfg_pic_width   (cfg_pic_width),
    .bist_busy       (bist_busy),
    .block_done      (block_done),
    .status_drained  (status_drained),
    .step_valid      (step_valid),
    .step_coef       (step_coef),
    .step_lambda     (step_lambda),
    .step_info       (step_info),
    .term_start      (term_start),
    .term_slot       (term_slot),
    .term_kind       (term_kind),
    .term_lambda     (term_lambda),
    .term_tag        (term_tag),
    .term_na         (term_na),
    .term_nb         (term_nb),
    .term_na_avail   (term_na_avail),
    .term_nb_avail   (term_nb_avail),
    .term_na_prev    (term_na_prev),
    .term_nb_prev    (term_nb_prev),
    .res_valid       (res_valid),
    .res_total_coeff (res_total_coeff),
    .tb_read         (tb_read),
    .tb_read_urgent  (tb_read_urgent),
    .tb_read_bank    (tb_read_bank),
    .tb_read_addr    (tb_read_addr),
    .tb_read_grant   (tb_read_grant),
    .tb_release      (tb_release),
    .bank_men        (coef_men),
    .bank_wen        (coef_wen),
    .bank_ren        (coef_ren),
    .bank_addr       (coef_addr),
    .bank_din        (coef_din),
    .bank_rdata      (coef_rdata),
    .line_men        (line_men),
    .line_wen        (line_wen),
    .line_ren        (line_ren),
    .line_addr       (line_addr),
    .line_din        (line_din),
    .line_rdata      (line_rdata)
  );

  // ==============================================================
  // Trellis
  // ==============================================================

  tq_branch_cost #(
    .CONTEXTS (CONTEXTS)
  ) u_branch_cost (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .test_enable (scan_en),
    .step_valid  (step_valid),
    .step_coef   (step_coef),
    .step_lambda (step_lambda),
    .step_info   (step_info),
    .bc_valid    (bc_valid),
    .bc_branch   (bc_branch),
    .bc_info     (bc_info),
    .bc_empty    (bc_empty)
  );

  tq_state_file #(
    .CONTEXTS (CONTEXTS)
  ) u_state_file (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .test_enable (scan_en),
    .step_valid  (bc_valid),
    .step_info   (bc_info),
    .read_entry  (read_entry),
    .write_entry (write_entry),
    .write_valid (write_valid),
    .write_info  (write_info),
    .term_slot   (state_slot),
    .term_index  (state_index),
    .term_entry  (state_entry)
  );

  for (genvar i = 0; i < STATES; i++) begin : g_acs
    tq_acs #(
      .STATE    (4'(i)),
      .CONTEXTS (CONTEXTS)
    ) u_acs (
      .clk         (clk),
      .rst_n       (rst_sync_n),
      .test_enable (scan_en),
      .step_valid  (bc_valid),
      .step_empty  (bc_empty),
      .sources     (read_entry),
      .branches    (bc_branch),
      .result      (write_entry[i]),
      .code        (survivor[2*i +: 2])
    );
  end

  tq_terminal_cost #(
    .CONTEXTS (CONTEXTS)
  ) u_terminal_cost (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .test_enable       (scan_en),
    .term_start        (term_start),
    .term_slot         (term_slot),
    .term_kind         (term_kind),
    .term_lambda       (term_lambda),
    .term_tag          (term_tag),
    .term_na           (term_na),
    .term_nb           (term_nb),
    .term_na_avail     (term_na_avail),
    .term_nb_avail     (term_nb_avail),
    .term_na_prev      (term_na_prev),
    .term_nb_prev      (term_nb_prev),
    .state_slot        (state_slot),
    .state_index       (state_index),
    .state_entry       (state_entry),
    .table_men         (table_men),
    .table_wen         (table_wen),
    .table_ren         (table_ren),
    .table_addr        (table_addr),
    .table_din         (table_din),
    .table_rdata       (table_rdata),
    .host_req          (host_req),
    .host_write        (host_write),
    .host_addr         (host_addr),
    .host_wdata        (host_wdata),
    .host_ack          (host_ack),
    .host_rdata        (host_rdata),
    .res_valid         (res_valid),
    .res_tag           (res_tag),
    .res_state         (res_state),
    .res_total_coeff   (res_total_coeff),
    .res_trailing_ones (res_trailing_ones),
    .res_total_zeros   (res_total_zeros),
    .res_nc            (res_nc),
    .res_cost          (res_cost)
  );

  // ==============================================================
  // Traceback and output
  // ==============================================================

  tq_traceback #(
    .CONTEXTS (CONTEXTS)
  ) u_traceback (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .test_enable     (scan_en),
    .write_valid     (write_valid),
    .write_info      (write_info),
    .survivor        (survivor),
    .term_start      (term_start),
    .term_tag        (term_tag),
    .term_lambda     (term_lambda),
    .res_valid       (res_valid),
    .res_tag         (res_tag),
    .res_state       (res_state),
    .res_total_coeff (res_total_coeff),
    .res_total_zeros (res_total_zeros),
    .res_nc          (res_nc),
    .res_cost        (res_cost),
    .tb_read         (tb_read),
    .tb_read_urgent  (tb_read_urgent),
    .tb_read_bank    (tb_read_bank),
    .tb_read_addr    (tb_read_addr),
    .tb_read_grant   (tb_read_grant),
    .bank_rdata      (coef_rdata),
    .tb_release      (tb_release),
    .surv_men        (surv_men),
    .surv_wen        (surv_wen),
    .surv_ren        (surv_ren),
    .surv_addr       (surv_addr),
    .surv_din        (surv_din),
    .surv_rdata      (surv_rdata),
    .head_valid      (head_valid),
    .head            (head),
    .level_valid     (level_valid),
    .level           (level),
    .beat_taken      (beat_taken)
  );

  tq_output_format u_output_format (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .test_enable (scan_en),
    .head_valid  (head_valid),
    .head        (head),
    .level_valid (level_valid),
    .level       (level),
    .lvl_valid   (lvl_valid),
    .lvl_ready   (lvl_ready),
    .lvl_data    (lvl_data),
    .block_done  (block_done),
    .beat_taken  (beat_taken)
  );

  // ==============================================================
  // Register slave
  // ==============================================================

  tq_ahb_slave #(
    .CONTEXTS (CONTEXTS)
  ) u_ahb_slave (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hburst         (ahb_hburst),
    .ahb_hprot          (ahb_hprot),
    .ahb_hmastlock      (ahb_hmastlock),
    .ahb_hready         (ahb_hready),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .cfg_enable         (cfg_enable),
    .cfg_lambda         (cfg_lambda),
    .cfg_lambda_c       (cfg_lambda_c),
    .cfg_pic_width      (cfg_pic_width),
    .status_drained     (status_drained),
    .status_bist_active (bist_busy),
    .bist_start         (bist_start),
    .block_done         (block_done),
    .host_req           (host_req),
    .host_write         (host_write),
    .host_addr          (host_addr),
    .host_wdata         (host_wdata),
    .host_ack           (host_ack),
    .host_rdata         (host_rdata)
  );

  // ==============================================================
  // SRAMs and test access
  // ==============================================================

  tq_bist u_bist (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .test_enable    (scan_en),
    .bist_en        (bist_en),
    .bist_sel       (bist_sel),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_dout      (bist_dout),
    .sram_test_hold (sram_test_hold),
    .sram_bist_en   (sram_bist_en),
    .sram_bist_men  (sram_bist_men),
    .sram_bist_wen  (sram_bist_wen),
    .sram_bist_ren  (sram_bist_ren),
    .sram_bist_addr (sram_bist_addr),
    .sram_bist_din  (sram_bist_din),
    .sram_rdata     (sram_rdata),
    .busy           (bist_busy),
    .start          (bist_start)
  );

  tq_sram_256x64 u_coef_bank_0 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .test_enable (scan_en),
    .func_men    (coef_men[0]),
    .func_wen    (coef_wen[0]),
    .func_ren    (coef_ren[0]),
    .func_addr   (coef_addr[0]),
    .func_din    (coef_din[0]),
    .rdata       (coef_rdata[0]),
    .test_hold   (sram_test_hold[0]),
    .bist_en     (sram_bist_en[0]),
    .bist_men    (sram_bist_men[0]),
    .bist_wen    (sram_bist_wen[0]),
    .bist_ren    (sram_bist_ren[0]),
    .bist_addr   (sram_bist_addr[0]),
    .bist_din    (sram_bist_din[0])
  );

  tq_sram_256x64 u_coef_bank_1 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .test_enable (scan_en),
    .func_men    (coef_men[1]),
    .func_wen    (coef_wen[1]),
    .func_ren    (coef_ren[1]),
    .func_addr   (coef_addr[1]),
    .func_din    (coef_din[1]),
    .rdata       (coef_rdata[1]),
    .test_hold   (sram_test_hold[1]),
    .bist_en     (sram_bist_en[1]),
    .bist_men    (sram_bist_men[1]),
    .bist_wen    (sram_bist_wen[1]),
    .bist_ren    (sram_bist_ren[1]),
    .bist_addr   (sram_bist_addr[1]),
    .bist_din    (sram_bist_din[1])
  );

  tq_sram_256x32 u_surv_bank_0 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .test_enable (scan_en),
    .func_men    (surv_men[0]),
    .func_wen    (surv_wen[0]),
    .func_ren    (surv_ren[0]),
    .func_addr   (surv_addr[0]),
    .func_din    (surv_din),
    .rdata       (surv_rdata[0]),
    .test_hold   (sram_test_hold[2]),
    .bist_en     (sram_bist_en[2]),
    .bist_men    (sram_bist_men[2]),
    .bist_wen    (sram_bist_wen[2]),
    .bist_ren    (sram_bist_ren[2]),
    .bist_addr   (sram_bist_addr[2]),
    .bist_din    (sram_bist_din[2][31:0])
  );

  tq_sram_256x32 u_surv_bank_1 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .test_enable (scan_en),
    .func_men    (surv_men[1]),
    .func_wen    (surv_wen[1]),
    .func_ren    (surv_ren[1]),
    .func_addr   (surv_addr[1]),
    .func_din    (surv_din),
    .rdata       (surv_rdata[1]),
    .test_hold   (sram_test_hold[3]),
    .bist_en     (sram_bist_en[3]),
    .bist_men    (sram_bist_men[3]),
    .bist_wen    (sram_bist_wen[3]),
    .bist_ren    (sram_bist_ren[3]),
    .bist_addr   (sram_bist_addr[3]),
    .bist_din    (sram_bist_din[3][31:0])
  );

  tq_sram_256x48 u_line_buffer (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .test_enable (scan_en),
    .func_men    (line_men),
    .func_wen    (line_wen),
    .func_ren    (line_ren),
    .func_addr   (line_addr),
    .func_din    (line_din),
    .rdata       (line_rdata),
    .test_hold   (sram_test_hold[4]),
    .bist_en     (sram_bist_en[4]),
    .bist_men    (sram_bist_men[4]),
    .bist_wen    (sram_bist_wen[4]),
    .bist_ren    (sram_bist_ren[4]),
    .bist_addr   (sram_bist_addr[4]),
    .bist_din    (sram_bist_din[4][47:0])
  );

  tq_sram_256x32 u_token_table (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .test_enable (scan_en),
    .func_men    (table_men),
    .func_wen    (table_wen),
    .func_ren    (table_ren),
    .func_addr   (table_addr),
    .func_din    (table_din),
    .rdata       (table_rdata),
    .test_hold   (sram_test_hold[5]),
    .bist_en     (sram_bist_en[5]),
    .bist_men    (sram_bist_men[5]),
    .bist_wen    (sram_bist_wen[5]),
    .bist_ren    (sram_bist_ren[5]),
    .bist_addr   (sram_bist_addr[5]),
    .bist_din    (sram_bist_din[5][31:0])
  );

endmodule
