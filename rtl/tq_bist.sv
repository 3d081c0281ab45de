// ==============================================================
// tq_bist.sv
// SRAM test access pipeline and steering
// ==============================================================

module tq_bist (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,

  input  logic            bist_en,
  input  logic [2:0]      bist_sel,
  input  logic            bist_men,
  input  logic            bist_wen,
  input  logic            bist_ren,
  input  logic [7:0]      bist_addr,
  input  logic [63:0]     bist_din,
  output logic [63:0]     bist_dout,

  output logic [5:0]      sram_test_hold,
  output logic [5:0]      sram_bist_en,
  output logic [5:0]      sram_bist_men,
  output logic [5:0]      sram_bist_wen,
  output logic [5:0]      sram_bist_ren,
  output logic [5:0][7:0] sram_bist_addr,
  output logic [5:0][63:0] sram_bist_din,
  input  logic [5:0][63:0] sram_rdata,

  output logic            busy,
  output logic            start
);

  // ==============================================================
  // North stage
  // ==============================================================

  // bist_en copies on the free-running clock
  logic enable_north;
  logic enable_delay2;
  logic enable_delay3;
  logic enable_delay4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_north  <= 1'b0;
      enable_delay2 <= 1'b0;
      enable_delay3 <= 1'b0;
      enable_delay4 <= 1'b0;
    end else begin
      enable_north  <= bist_en;
      enable_delay2 <= enable_north;
      enable_delay3 <= enable_delay2;
      enable_delay4 <= enable_delay3;
    end
  end

  // The delayed copies mirror the ones near the SRAMs cycle for cycle,
  // so their OR is 1 exactly while any copy of bist_en is 1.
  assign busy  = enable_north | enable_delay2 | enable_delay3 | enable_delay4;
  assign start = enable_north & ~enable_delay2;

  // An access needs bist_en on its own edge and the three before it.
  // A fall after the access does not cancel it, because the SRAMs see
  // the fall only three edges later.
  logic window_open;

  assign window_open = enable_north & enable_delay2 & enable_delay3 & enable_delay4;

  // Access fields, clocked only while bist_en is set. The window above
  // already needs the edge before each access, so the gate can follow
  // the registered copy.
  logic        north_clk;
  logic [2:0]  sel_north;
  logic        men_north;
  logic        wen_north;
  logic        ren_north;
  logic [7:0]  addr_north;
  logic [63:0] din_north;

  tq_clock_gate u_north_gate (
    .clk         (clk),
    .enable      (enable_north),
    .test_enable (test_enable),
    .gated_clk   (north_clk)
  );

  always_ff @(posedge north_clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_north  <= '0;
      men_north  <= 1'b0;
      wen_north  <= 1'b0;
      ren_north  <= 1'b0;
      addr_north <= '0;
      din_north  <= '0;
    end else begin
      sel_north  <= bist_sel;
      men_north  <= bist_men;
      wen_north  <= bist_wen;
      ren_north  <= bist_ren;
      addr_north <= bist_addr;
      din_north  <= bist_din;
    end
  end

  // Access decode
  logic [5:0] access_select;
  logic       read_north;

  always_comb begin
    for (int i = 0; i < 6; i++)
      access_select[i] = men_north & window_open & (sel_north == 3'(i));
  end

  assign read_north = (|access_select) & ren_north;

  // ==============================================================
  // SRAM stage
  // ==============================================================

  // Groups of SRAMs that share one set of registers: coefficient
  // banks, survivor banks, line buffer and coeff_token table.
  localparam int GROUPS = 4;
  localparam int GROUP_WIDTH [GROUPS] = '{64, 32, 48, 32};
  localparam int SRAM_GROUP  [6]      = '{0, 0, 1, 1, 2, 3};

  logic [GROUPS-1:0] group_access;

  assign group_access[0] = access_select[0] | access_select[1];
  assign group_access[1] = access_select[2] | access_select[3];
  assign group_access[2] = access_select[4];
  assign group_access[3] = access_select[5];

  logic [GROUPS-1:0]       enable_group2;
  logic [GROUPS-1:0]       enable_group3;
  logic [GROUPS-1:0]       enable_group4;
  logic [GROUPS-1:0]       hold_group;
  logic [5:0]              men_sram;
  logic [GROUPS-1:0]       wen_group;
  logic [GROUPS-1:0]       ren_group;
  logic [GROUPS-1:0][7:0]  addr_group;
  logic [GROUPS-1:0][63:0] din_group;

  // bist_en copies and the functional hold. The hold rises one cycle
  // before the copy that reaches the SRAM changes and falls one cycle
  // after, which gives the quiet cycles that the SRAM requires.
  // A group's copies are clocked while any copy or its hold is set. With
  // all of them clear, every one of these registers, men_sram included,
  // would load 0 again.
  for (genvar g = 0; g < GROUPS; g++) begin : g_copy
    logic clk_copy;

    tq_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable_north | enable_group2[g] | enable_group3[g] | enable_group4[g] | hold_group[g]),
      .test_enable (test_enable),
      .gated_clk   (clk_copy)
    );

    always_ff @(posedge clk_copy or negedge rst_n) begin
      if (!rst_n) begin
        enable_group2[g] <= 1'b0;
        enable_group3[g] <= 1'b0;
        enable_group4[g] <= 1'b0;
        hold_group[g]    <= 1'b0;
      end else begin
        enable_group2[g] <= enable_north;
        enable_group3[g] <= enable_group2[g];
        enable_group4[g] <= enable_group3[g];
        hold_group[g]    <= enable_north | enable_group2[g] | enable_group3[g] | enable_group4[g];
      end
    end

    for (genvar i = 0; i < 6; i++) begin : g_men
      if (SRAM_GROUP[i] == g) begin : g_member
        always_ff @(posedge clk_copy or negedge rst_n) begin
          if (!rst_n)
            men_sram[i] <= 1'b0;
          else
            men_sram[i] <= access_select[i];
        end
      end
    end
  end

  // Address and data, clocked only on an access to the group
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int WIDTH = GROUP_WIDTH[g];

    logic             clk_group;
    logic             wen;
    logic             ren;
    logic [7:0]       addr;
    logic [WIDTH-1:0] din;

    tq_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_access[g]),
      .test_enable (test_enable),
      .gated_clk   (clk_group)
    );

    always_ff @(posedge clk_group or negedge rst_n) begin
      if (!rst_n) begin
        wen  <= 1'b0;
        ren  <= 1'b0;
        addr <= '0;
        din  <= '0;
      end else begin
        wen  <= wen_north;
        ren  <= ren_north;
        addr <= addr_north;
        din  <= din_north[WIDTH-1:0];
      end
    end

    assign wen_group[g]  = wen;
    assign ren_group[g]  = ren;
    assign addr_group[g] = addr;
    assign din_group[g]  = 64'(din);
  end

  // Steering
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      sram_bist_en[i]   = enable_group3[SRAM_GROUP[i]];
      sram_test_hold[i] = hold_group[SRAM_GROUP[i]];
      sram_bist_men[i]  = men_sram[i];
      sram_bist_wen[i]  = wen_group[SRAM_GROUP[i]];
      sram_bist_ren[i]  = ren_group[SRAM_GROUP[i]];
      sram_bist_addr[i] = addr_group[SRAM_GROUP[i]];
      sram_bist_din[i]  = din_group[SRAM_GROUP[i]];
    end
  end

  // ==============================================================
  // Read return
  // ==============================================================

  // A read reaches the SRAM two edges after it is sampled and its
  // capture register one edge later.
  logic       read_sram;
  logic       read_macro;
  logic       read_capture;
  logic [2:0] sel_sram;
  logic [2:0] sel_macro;
  logic [2:0] sel_capture;

  // Clocked while busy. Each stage follows a copy of bist_en, so all of
  // them are clear when the copies are.
  logic return_clk;

  tq_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (test_enable),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sram    <= 1'b0;
      read_macro   <= 1'b0;
      read_capture <= 1'b0;
      sel_sram     <= '0;
      sel_macro    <= '0;
      sel_capture  <= '0;
    end else begin
      read_sram    <= read_north;
      read_macro   <= read_sram;
      read_capture <= read_macro;
      sel_sram     <= sel_north;
      sel_macro    <= sel_sram;
      sel_capture  <= sel_macro;
    end
  end

  logic dout_clk;

  tq_clock_gate u_dout_gate (
    .clk         (clk),
    .enable      (read_capture),
    .test_enable (test_enable),
    .gated_clk   (dout_clk)
  );

  always_ff @(posedge dout_clk or negedge rst_n) begin
    if (!rst_n)
      bist_dout <= '0;
    else
      bist_dout <= sram_rdata[sel_capture];
  end

endmodule
