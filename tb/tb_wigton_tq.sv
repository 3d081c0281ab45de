// ==============================================================
// tb_wigton_tq.sv
// Self-checking testbench of the quantizer
// ==============================================================

`timescale 1ns / 1ps

module tb_wigton_tq;
  import tq_model_pkg::*;
  import tq_stimulus_pkg::*;

  // ============================================================
  // Register map
  // ============================================================

  localparam bit [11:0] ADDR_ID     = 12'h000;
  localparam bit [11:0] ADDR_CTRL   = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_LAMBDA = 12'h00C;
  localparam bit [11:0] ADDR_PIC_W  = 12'h010;
  localparam bit [11:0] ADDR_BLOCKS   = 12'h014;
  localparam bit [11:0] ADDR_LAMBDA_C = 12'h018;
  localparam bit [11:0] ADDR_TABLE    = 12'h400;

  localparam bit [31:0] ID_VALUE    = 32'h5451_0102;

  localparam bit [31:0] IDLE        = 32'h1;
  localparam bit [31:0] TABLE_VALID = 32'h2;
  localparam bit [31:0] BIST_ACTIVE = 32'h4;
  localparam bit [31:0] DRAINED     = 32'h8;

  localparam int        TABLE_WORDS = 68;
  localparam int        RING_BLOCKS = 64;
  localparam int        FIFO_BEATS  = 10;
  localparam realtime   NEVER       = 1.0e15;

  // Inputs change 1 ns after the clock edge, so that no simulator can
  // order a change before a register of the design samples it.
  localparam realtime   SKEW        = 1.0;

  // ============================================================
  // Ports
  // ============================================================

  logic        clk           = 1'b0;
  logic        rst_n         = 1'b0;
  logic        hclk          = 1'b0;
  logic        hresetn       = 1'b0;
  logic        coef_valid    = 1'b0;
  wire         coef_ready;
  logic [71:0] coef_data     = '0;
  wire         lvl_valid;
  logic        lvl_ready     = 1'b0;
  wire  [63:0] lvl_data;
  logic        ahb_hsel      = 1'b0;
  logic [11:0] ahb_haddr     = '0;
  logic [1:0]  ahb_htrans    = '0;
  logic        ahb_hwrite    = 1'b0;
  logic [2:0]  ahb_hsize     = '0;
  logic [2:0]  ahb_hburst    = '0;
  logic [3:0]  ahb_hprot     = '0;
  logic        ahb_hmastlock = 1'b0;
  wire         ahb_hready;
  logic [31:0] ahb_hwdata    = '0;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  logic        bist_en       = 1'b0;
  logic [2:0]  bist_sel      = '0;
  logic        bist_men      = 1'b0;
  logic        bist_wen      = 1'b0;
  logic        bist_ren      = 1'b0;
  logic [7:0]  bist_addr     = '0;
  logic [63:0] bist_din      = '0;
  wire  [63:0] bist_dout;
  logic        scan_en       = 1'b0;
  logic        scan_mode     = 1'b0;
  logic [7:0]  scan_in       = '0;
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
    .lvl_ready     (lvl_ready),
    .lvl_data      (lvl_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .bist_en       (bist_en),
    .bist_sel      (bist_sel),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_dout     (bist_dout),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ============================================================
  // Run settings, clocks and verdict
  // ============================================================

  string       test          = "workload";
  int unsigned seed          = 1;
  real         period_ns     = 6.734;
  int unsigned contexts      = 0;
  bit          monitors_on   = 1'b0;
  bit          finished      = 1'b0;
  string       stage         = "reset";
  bit          trace         = 1'b0;
  tq_model     model         = new();
  tq_random    random_test   = new(0);
  tq_random    random_source = new(1);
  tq_random    random_sink   = new(2);
  tq_random    random_bus    = new(3);

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // hclk starts 3.1 ns late so that its edges drift across those of clk
  initial begin
    #3.1;
    forever #5.0 hclk = ~hclk;
  end

  longint unsigned cycle  = 0;
  longint unsigned hcycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge hclk)
    hcycle <= hcycle + 1;

  function automatic void fail(string message);
    if (finished)
      return;
    finished = 1'b1;
    $display("ERROR at %0.3f ns in test %s: %s", $realtime, test, message);
    $display("BENCH FAIL %s", message);
    $error("testbench check failed");
    $finish;
  endfunction

  function automatic string header_text(bit [63:0] header);
    return $sformatf("TotalCoeff %0d T1 %0d total_zeros %0d nC %0d kind %0d index %0d picture %0d slice %0d lambda %0d cost %0d reserved %0h",
                     header[4:0], header[6:5], header[10:7], header[15:11], header[17:16], header[21:18],
                     header[22], header[23], header[35:24], header[59:36], header[63:60]);
  endfunction

  // ============================================================
  // Lambda history
  // ============================================================

  // Each write of LAMBDA or LAMBDA_C is in force from some time between
  // its address phase and its completion, and the writes take effect in
  // order. An entry holds both lambdas as its write leaves them. A block
  // reads its lambda at dispatch, which lies between its first accepted
  // beat and the first cycle that its header beat is valid, so a header
  // may report the value of any entry in force in that window, and never
  // of an older one than the block before it.
  typedef struct {
    int unsigned luma;
    int unsigned chroma;
    realtime     t_start;
    realtime     t_end;
  } lambda_write_t;

  lambda_write_t lambda_log[$];
  int            lambda_index = 0;
  int unsigned   lambda_changes = 0;

  function automatic void lambda_forced(int unsigned value);
    lambda_write_t entry;
    entry.luma = value;
    entry.chroma = value;
    entry.t_start = $realtime;
    entry.t_end = $realtime;
    lambda_log.push_back(entry);
    lambda_index = lambda_log.size() - 1;
  endfunction

  // A LAMBDA write sets both lambdas, a LAMBDA_C write the chroma one
  function automatic int lambda_logged(bit chroma_only, int unsigned value);
    lambda_write_t entry;
    entry.luma = chroma_only ? lambda_log[lambda_log.size() - 1].luma : value;
    entry.chroma = value;
    entry.t_start = $realtime;
    entry.t_end = NEVER;
    lambda_log.push_back(entry);
    return lambda_log.size() - 1;
  endfunction

  function automatic int unsigned lambda_of(int k, bit chroma);
    return chroma ? lambda_log[k].chroma : lambda_log[k].luma;
  endfunction

  function automatic int lambda_choice(bit chroma, int unsigned value, realtime window_start, realtime window_end);
    int low = lambda_index;
    int high = -1;
    foreach (lambda_log[k]) begin
      if (lambda_log[k].t_end <= window_start && k > low)
        low = k;
      if (lambda_log[k].t_start <= window_end)
        high = k;
    end
    for (int k = low; k <= high; k++)
      if (lambda_of(k, chroma) == value)
        return k;
    return -1;
  endfunction

  function automatic string lambda_allowed(bit chroma, realtime window_start, realtime window_end);
    string text = "";
    int low = lambda_index;
    foreach (lambda_log[k])
      if (lambda_log[k].t_end <= window_start && k > low)
        low = k;
    foreach (lambda_log[k])
      if (k >= low && lambda_log[k].t_start <= window_end)
        text = {text, $sformatf(" %0d", lambda_of(k, chroma))};
    return text;
  endfunction

  // ============================================================
  // Register model
  // ============================================================

  // Values of the read-write registers as the completed writes and
  // rst_n leave them
  int unsigned lambda_register   = 0;
  int unsigned lambda_c_register = 0;
  int unsigned pic_w_register    = 32'h78;

  // ============================================================
  // Scoreboard
  // ============================================================

  typedef struct {
    bit [71:0]       beats[8];
    int unsigned     pic_width;
    int unsigned     serial;
    realtime         t_first;
    longint unsigned c_last;
    string           record;
    bit [63:0]       recorded[5];
  } block_t;

  block_t          outstanding[$];
  block_t          current;
  bit [63:0]       expected[$];
  longint unsigned headers[$];
  int unsigned     beat_in_block = 0;
  int unsigned     blocks_in = 0;
  int unsigned     blocks_done = 0;
  int unsigned     blocks_since_reset = 0;
  int unsigned     worst_latency = 0;
  bit              latency_exact = 1'b0;
  bit              dispatch_exact = 1'b0;
  int unsigned     dispatch_waited = 0;
  int unsigned     latency_checked = 0;
  int unsigned     beats_taken = 0;
  int unsigned     seen_total_coeff[17];
  int unsigned     seen_nc_class[4];
  int unsigned     seen_chroma_15 = 0;
  int unsigned     records_sent = 0;
  int unsigned     records_checked = 0;

  function automatic void take_level_beat(bit [63:0] beat, realtime shown);
    bit [63:0] wanted;
    if (trace)
      $display("%0.3f ns level beat %016h", $realtime, beat);
    if (expected.size() == 0) begin
      int unsigned lambda = beat[35:24];
      bit chroma;
      int choice;
      if (outstanding.size() == 0) begin
        fail($sformatf("level beat %016h arrived with no block outstanding", beat));
        return;
      end
      current = outstanding.pop_front();
      chroma = chroma_kind(32'(current.beats[0][59:58]));
      choice = lambda_choice(chroma, lambda, current.t_first, shown);
      if (choice < 0) begin
        fail($sformatf("block %0d (%s) reports lambda %0d, allowed:%s", current.serial, chroma ? "chroma" : "luma",
                       lambda, lambda_allowed(chroma, current.t_first, shown)));
        return;
      end
      if (lambda_of(choice, chroma) != lambda_of(lambda_index, chroma))
        lambda_changes++;
      lambda_index = choice;
      model.run_block(current.beats, lambda_log[choice].luma, lambda_log[choice].chroma, current.pic_width,
                      expected);
      beat_in_block = 0;
    end
    wanted = expected.pop_front();
    if (current.record != "" && beat !== current.recorded[beat_in_block])
      fail($sformatf("block %0d beat %0d is %016h, the directed case %s gives %016h", current.serial, beat_in_block,
                     beat, current.record, current.recorded[beat_in_block]));
    if (beat !== wanted) begin
      if (beat_in_block == 0)
        fail($sformatf("block %0d header mismatch\n  got      %s\n  expected %s", current.serial,
                       header_text(beat), header_text(wanted)));
      else
        fail($sformatf("block %0d level beat %0d mismatch: got %016h, expected %016h", current.serial,
                       beat_in_block, beat, wanted));
      return;
    end
    if (beat_in_block == 0) begin
      // the header leaves 14 cycles ahead of the last level beat
      if (latency_exact && cycle - current.c_last != 17 * contexts + 25)
        fail($sformatf("block %0d header beat taken %0d cycles after its last coefficient beat, expected %0d",
                       current.serial, cycle - current.c_last, 17 * contexts + 25));
      // A block complete before its turn is dispatched exactly 18 cycles
      // after the one before, and the header follows its dispatch by a
      // fixed 17C + 25 cycles
      if (dispatch_exact) begin
        longint unsigned due = current.c_last + 17 * contexts + 25;
        if (headers.size() != 0 && headers[$] + 18 > due) begin
          due = headers[$] + 18;
          dispatch_waited++;
        end
        if (cycle != due)
          fail($sformatf("block %0d header beat taken %0d cycles after the header before and %0d after its last coefficient beat, expected %0d and %0d",
                         current.serial, cycle - headers[$], cycle - current.c_last, due - headers[$],
                         due - current.c_last));
      end
      headers.push_back(cycle);
      seen_total_coeff[beat[4:0]]++;
      seen_nc_class[beat[15:11] < 2 ? 0 : beat[15:11] < 4 ? 1 : beat[15:11] < 8 ? 2 : 3]++;
      if (beat[17:16] inside {1, 2} && beat[4:0] == 15)
        seen_chroma_15++;
    end
    beat_in_block++;
    beats_taken++;
    if (expected.size() == 0) begin
      if (current.record != "")
        records_checked++;
      blocks_done++;
      blocks_since_reset++;
      if (cycle - current.c_last > worst_latency)
        worst_latency = cycle - current.c_last;
      if (latency_exact && beat_in_block == 5) begin
        if (cycle - current.c_last != 17 * contexts + 39)
          fail($sformatf("latency of block %0d is %0d cycles, expected %0d", current.serial,
                         cycle - current.c_last, 17 * contexts + 39));
        latency_checked++;
      end
    end
  endfunction

  // ============================================================
  // Level sink
  // ============================================================

  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_RANDOM,
    READY_TOGGLE,
    READY_SHORT_SPELLS,
    READY_LONG_SPELLS
  } ready_mode_t;

  ready_mode_t ready_mode    = READY_HIGH;
  int unsigned ready_percent = 50;
  int unsigned ready_count   = 0;
  bit          ready_level   = 1'b1;
  bit          head_pending  = 1'b0;
  realtime     head_shown    = 0;

  function automatic bit next_ready();
    case (ready_mode)
      READY_HIGH:
        return 1'b1;
      READY_LOW:
        return 1'b0;
      READY_RANDOM:
        return random_sink.chance(ready_percent);
      READY_TOGGLE:
        return !lvl_ready;
      default: begin
        if (ready_count == 0) begin
          ready_level = !ready_level;
          if (ready_level)
            ready_count = random_sink.range(1, 12);
          else if (ready_mode == READY_SHORT_SPELLS)
            ready_count = random_sink.range(1, 6);
          else
            ready_count = random_sink.range(60, 400);
        end
        ready_count--;
        return ready_level;
      end
    endcase
  endfunction

  always @(posedge clk) begin
    if (monitors_on && rst_n === 1'b1) begin
      if (lvl_valid === 1'b1 && !head_pending) begin
        head_pending = 1'b1;
        head_shown = $realtime;
      end
      if (lvl_valid === 1'b1 && lvl_ready === 1'b1) begin
        take_level_beat(lvl_data, head_shown);
        head_pending = 1'b0;
      end
    end else
      head_pending = 1'b0;
    lvl_ready <= #(SKEW) next_ready();
  end

  // ============================================================
  // Coefficient source
  // ============================================================

  typedef struct {
    bit [71:0]   beats[8];
    int unsigned pic_width;
    int unsigned gap;
    int unsigned last_gap;
    string       record;
    bit [63:0]   recorded[5];
  } item_t;

  item_t           source_queue[$];
  item_t           source_item;
  bit              source_busy      = 1'b0;
  int unsigned     source_beat      = 0;
  int unsigned     source_wait      = 0;
  int unsigned     source_hold      = 0;
  realtime         source_first     = 0;
  longint unsigned last_offer       = 0;
  int unsigned     pace             = 0;
  int unsigned     beat_gap_percent = 0;
  bit              steady           = 1'b0;
  int unsigned     held_off         = 0;
  realtime         starts_closed    = NEVER;

  // In a steady run blocks arrive at most once every 18 cycles and the
  // level port never stalls, so coef_ready must not fall.
  always @(posedge clk) begin
    bit accepted;
    accepted = coef_valid && coef_ready === 1'b1 && rst_n === 1'b1;
    if (coef_valid && !accepted && rst_n === 1'b1) begin
      held_off++;
      if (steady)
        fail($sformatf("coef_ready fell at beat %0d of block %0d, although blocks arrive at most once every 18 cycles and the level port is not stalled",
                       source_beat, blocks_in));
    end
    if (accepted) begin
      if (source_beat == 0) begin
        source_first = $realtime;
        if ($realtime > starts_closed)
          fail("a block started after ENABLE was cleared");
      end
      source_beat++;
      if (source_beat == 8) begin
        block_t block;
        block.beats = source_item.beats;
        block.pic_width = source_item.pic_width;
        block.serial = blocks_in++;
        block.t_first = source_first;
        block.c_last = cycle;
        block.record = source_item.record;
        block.recorded = source_item.recorded;
        outstanding.push_back(block);
        source_busy = 1'b0;
      end
    end
    if (!source_busy && source_queue.size() != 0) begin
      source_item = source_queue.pop_front();
      source_busy = 1'b1;
      source_beat = 0;
      source_wait = source_item.gap;
      source_hold = source_item.last_gap;
      if (pace != 0 && last_offer + pace > cycle + 1)
        source_wait += last_offer + pace - cycle - 1;
    end
    // A beat on offer stays until it is taken. Data is random while
    // coef_valid is 0.
    if (!coef_valid || accepted) begin
      if (source_busy && source_beat == 0 && source_wait != 0) begin
        source_wait--;
        coef_valid <= #(SKEW) 1'b0;
        coef_data <= #(SKEW) {random_source.next(), random_source.next(), random_source.next()};
      end else if (source_busy && source_beat == 7 && source_hold != 0) begin
        source_hold--;
        coef_valid <= #(SKEW) 1'b0;
        coef_data <= #(SKEW) {random_source.next(), random_source.next(), random_source.next()};
      end else if (source_busy && (source_beat == 0 || !random_source.chance(beat_gap_percent))) begin
        if (source_beat == 0)
          last_offer = cycle + 1;
        coef_valid <= #(SKEW) 1'b1;
        coef_data <= #(SKEW) source_item.beats[source_beat];
      end else begin
        coef_valid <= #(SKEW) 1'b0;
        coef_data <= #(SKEW) {random_source.next(), random_source.next(), random_source.next()};
      end
    end
  end

  // ============================================================
  // Progress
  // ============================================================

  int unsigned quiet_cycles = 0;
  int unsigned beats_seen   = 0;

  always @(posedge clk) begin
    if (outstanding.size() == 0 && expected.size() == 0 || beats_taken != beats_seen || ready_mode == READY_LOW)
      quiet_cycles = 0;
    else if (++quiet_cycles > 4000)
      fail($sformatf("%0d blocks outstanding and no level beat for 4000 cycles", outstanding.size()));
    beats_seen = beats_taken;
  end

  // ============================================================
  // Port rules
  // ============================================================

  bit          stalled        = 1'b0;
  bit [63:0]   stalled_data   = '0;
  int unsigned since_release  = 0;
  int unsigned bist_recent    = 0;

  always @(posedge clk) begin
    bit quiet;
    if (monitors_on && !finished) begin
      quiet = coef_ready === 1'b0 && lvl_valid === 1'b0;
      if (rst_n !== 1'b1) begin
        if (!quiet)
          fail("coef_ready or lvl_valid is not 0 while rst_n is asserted");
        since_release = 0;
        stalled = 1'b0;
      end else begin
        if (since_release < 2 && !quiet)
          fail("coef_ready or lvl_valid rose before the compute side left reset");
        since_release++;
        if ($isunknown(coef_ready) || $isunknown(lvl_valid) || lvl_valid === 1'b1 && $isunknown(lvl_data))
          fail("coef_ready, lvl_valid or a valid lvl_data is unknown");
        if (stalled && (lvl_valid !== 1'b1 || lvl_data !== stalled_data))
          fail("a level beat changed or was withdrawn while lvl_ready was 0");
        stalled = lvl_valid === 1'b1 && lvl_ready === 1'b0;
        stalled_data = lvl_data;
      end

      // bist_en and the two edges after it falls
      if (bist_en === 1'b1)
        bist_recent = 3;
      else if (bist_recent != 0)
        bist_recent--;
      if (bist_recent != 0 && !quiet)
        fail("coef_ready or lvl_valid is 1 while bist_en or its copies are set");
    end
  end

  // ============================================================
  // AHB-Lite master
  // ============================================================

  typedef struct {
    bit [11:0]   addr;
    bit          write;
    bit [2:0]    size;
    bit [1:0]    trans;
    bit [2:0]    burst;
    bit          sel;
    bit [31:0]   wdata;
    bit          done;
    bit          error;
    bit          aborted;
    bit [31:0]   rdata;
    realtime     t_start;
    realtime     t_end;
    int          lambda_entry;
  } access_t;

  access_t     accesses[$];
  int          bus_queue[$];
  int          address_id         = -1;
  int          data_id            = -1;
  logic        data_ours          = 1'b0;
  int unsigned cancel_percent     = 50;
  int unsigned fabric_reset_hold  = 8;
  bit          fabric_reset_go    = 1'b0;
  bit [67:0]   table_written      = '0;
  bit [19:0]   table_copy[TABLE_WORDS];

  assign ahb_hready = data_ours ? ahb_hreadyout : 1'b1;

  function automatic bit is_register_write(int id, bit [11:0] addr);
    return accesses[id].sel && accesses[id].trans[1] && accesses[id].write && accesses[id].size == 2 &&
           accesses[id].addr == addr;
  endfunction

  task automatic drive_address(int id);
    address_id = id;
    if (id < 0) begin
      ahb_htrans <= #(SKEW) 2'b00;
      ahb_hsel <= #(SKEW) random_bus.chance(50);
      ahb_haddr <= #(SKEW) 12'(random_bus.next());
      ahb_hwrite <= #(SKEW) random_bus.chance(50);
      ahb_hsize <= #(SKEW) 3'(random_bus.next());
      ahb_hburst <= #(SKEW) 3'(random_bus.next());
    end else begin
      ahb_htrans <= #(SKEW) accesses[id].trans;
      ahb_hsel <= #(SKEW) accesses[id].sel;
      ahb_haddr <= #(SKEW) accesses[id].addr;
      ahb_hwrite <= #(SKEW) accesses[id].write;
      ahb_hsize <= #(SKEW) accesses[id].size;
      ahb_hburst <= #(SKEW) accesses[id].burst;
    end
    ahb_hprot <= #(SKEW) 4'(random_bus.next());
    ahb_hmastlock <= #(SKEW) 1'b0;
  endtask

  function automatic void complete_access(int id, bit error, bit [31:0] rdata);
    accesses[id].done = 1'b1;
    accesses[id].error = error;
    accesses[id].rdata = rdata;
    accesses[id].t_end = $realtime;
    if (accesses[id].lambda_entry >= 0) begin
      lambda_log[accesses[id].lambda_entry].t_end = $realtime;
      if (error)
        fail("a LAMBDA or LAMBDA_C write got an ERROR response");
    end
    if (!error && is_register_write(id, ADDR_LAMBDA)) begin
      lambda_register = accesses[id].wdata[11:0];
      lambda_c_register = accesses[id].wdata[11:0];
    end
    if (!error && is_register_write(id, ADDR_LAMBDA_C))
      lambda_c_register = accesses[id].wdata[11:0];
    if (!error && is_register_write(id, ADDR_PIC_W))
      pic_w_register = accesses[id].wdata[6:0];
    if (!error && accesses[id].sel && accesses[id].trans[1] && accesses[id].write && accesses[id].size == 2 &&
        accesses[id].addr >= ADDR_TABLE && accesses[id].addr <= ADDR_TABLE + 4 * (TABLE_WORDS - 1) &&
        accesses[id].addr[1:0] == 2'b00) begin
      model.write_table((accesses[id].addr - ADDR_TABLE) >> 2, accesses[id].wdata[19:0]);
      table_written[(accesses[id].addr - ADDR_TABLE) >> 2] = 1'b1;
      table_copy[(accesses[id].addr - ADDR_TABLE) >> 2] = accesses[id].wdata[19:0];
    end
  endfunction

  function automatic void abort_access(int id);
    if (id < 0)
      return;
    accesses[id].done = 1'b1;
    accesses[id].aborted = 1'b1;
    accesses[id].t_end = $realtime;
  endfunction

  always @(posedge hclk) begin
    if (fabric_reset_go) begin
      fabric_reset_go = 1'b0;
      hresetn <= #(SKEW) 1'b0;
      abort_access(data_id);
      abort_access(address_id);
      data_id = -1;
      data_ours <= #(SKEW) 1'b0;
      drive_address(-1);
    end else if (hresetn !== 1'b1) begin
      if (fabric_reset_hold != 0)
        fabric_reset_hold--;
      if (fabric_reset_hold == 0) begin
        // The access queued first goes out with the release, so that it
        // is sampled in the first cycle after hresetn.
        hresetn <= #(SKEW) 1'b1;
        drive_address(bus_queue.size() != 0 ? bus_queue.pop_front() : -1);
      end
    end else if (!data_ours || ahb_hreadyout === 1'b1) begin
      if (data_id >= 0)
        complete_access(data_id, data_ours && ahb_hresp === 1'b1, ahb_hrdata);
      data_id = address_id;
      if (data_id >= 0) begin
        accesses[data_id].t_start = $realtime;
        if (is_register_write(data_id, ADDR_LAMBDA) || is_register_write(data_id, ADDR_LAMBDA_C))
          accesses[data_id].lambda_entry = lambda_logged(accesses[data_id].addr == ADDR_LAMBDA_C,
                                                         accesses[data_id].wdata[11:0]);
      end
      data_ours <= #(SKEW) data_id >= 0 && accesses[data_id].sel && accesses[data_id].trans[1];
      if (data_id >= 0 && accesses[data_id].write)
        ahb_hwdata <= #(SKEW) accesses[data_id].wdata;
      else
        ahb_hwdata <= #(SKEW) random_bus.next();
      drive_address(bus_queue.size() != 0 ? bus_queue.pop_front() : -1);
    end else if (ahb_hresp === 1'b1 && address_id >= 0 && random_bus.chance(cancel_percent)) begin
      // A master may turn its next transfer into IDLE during the first
      // cycle of an ERROR response, and issue it again later.
      bus_queue.push_front(address_id);
      drive_address(-1);
    end
  end

  // ============================================================
  // AHB-Lite rules
  // ============================================================

  bit          ahb_data_phase  = 1'b0;
  bit          ahb_error_first = 1'b0;
  int unsigned hreset_edges    = 0;

  always @(posedge hclk) begin
    if (monitors_on && !finished) begin
      if (hresetn !== 1'b1) begin
        if (hreset_edges != 0 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
          fail("hreadyout is not 1 with OKAY while hresetn is asserted");
        hreset_edges++;
        ahb_data_phase = 1'b0;
        ahb_error_first = 1'b0;
      end else begin
        hreset_edges = 0;
        if (ahb_error_first) begin
          if (ahb_hresp !== 1'b1 || ahb_hreadyout !== 1'b1)
            fail("an ERROR response did not complete in its second cycle");
          ahb_error_first = 1'b0;
        end else if (ahb_data_phase) begin
          if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1)
            ahb_error_first = 1'b1;
          else if (ahb_hresp !== 1'b0 || $isunknown(ahb_hreadyout))
            fail("an ERROR response skipped its first cycle, or hreadyout is unknown");
        end else if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail("the slave is not ready with OKAY outside a transfer");
        if (ahb_hready === 1'b1 && !ahb_error_first)
          ahb_data_phase = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1;
      end
    end
  end

  // ============================================================
  // Register access
  // ============================================================

  function automatic int post(bit [11:0] addr, bit write, bit [31:0] wdata, bit [2:0] size = 3'd2,
                              bit [1:0] trans = 2'b10, bit sel = 1'b1, bit [2:0] burst = 3'b000);
    access_t access;
    access.addr = addr;
    access.write = write;
    access.size = size;
    access.trans = trans;
    access.burst = burst;
    access.sel = sel;
    access.wdata = wdata;
    access.done = 1'b0;
    access.error = 1'b0;
    access.aborted = 1'b0;
    access.rdata = '0;
    access.t_start = NEVER;
    access.t_end = NEVER;
    access.lambda_entry = -1;
    accesses.push_back(access);
    bus_queue.push_back(accesses.size() - 1);
    return accesses.size() - 1;
  endfunction

  task automatic wait_access(int id);
    longint unsigned start = hcycle;
    while (!accesses[id].done) begin
      @(posedge hclk);
      if (hcycle - start > 3000)
        fail($sformatf("no response to the AHB access of %03h within 3000 hclk cycles", accesses[id].addr));
    end
  endtask

  task automatic access_expect(int id, bit error);
    wait_access(id);
    if (accesses[id].aborted)
      fail($sformatf("the AHB access of %03h was aborted", accesses[id].addr));
    if (accesses[id].error != error)
      fail($sformatf("%s of %03h (size %0d) got %s, expected %s", accesses[id].write ? "write" : "read",
                     accesses[id].addr, accesses[id].size, accesses[id].error ? "ERROR" : "OKAY",
                     error ? "ERROR" : "OKAY"));
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data, bit error = 1'b0, bit [2:0] size = 3'd2);
    access_expect(post(addr, 1'b1, data, size), error);
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data, input bit error = 1'b0, bit [2:0] size = 3'd2);
    int id = post(addr, 1'b0, random_bus.next(), size);
    access_expect(id, error);
    data = accesses[id].rdata;
  endtask

  task automatic reg_check(bit [11:0] addr, bit [31:0] wanted, string what = "");
    bit [31:0] data;
    reg_read(addr, data);
    if (data !== wanted)
      fail($sformatf("register %03h reads %08h, expected %08h %s", addr, data, wanted, what));
  endtask

  task automatic poll_status(bit [31:0] mask, bit [31:0] wanted, int unsigned tries = 400);
    bit [31:0] data;
    for (int attempt = 0; attempt < tries; attempt++) begin
      reg_read(ADDR_STATUS, data);
      if ((data & mask) == wanted)
        return;
    end
    fail($sformatf("STATUS stayed at %08h, waiting for %08h under mask %08h", data, wanted, mask));
  endtask

  // ============================================================
  // Resets
  // ============================================================

  // rst_n falls between clock edges, as an asynchronous reset may.
  task automatic compute_reset_assert(real phase = 0.37);
    @(posedge clk);
    #(period_ns * phase);
    $display("rst_n asserted at %0.3f ns: %0d blocks outstanding, source at beat %0d, lvl_valid %b",
             $realtime, outstanding.size(), source_beat, lvl_valid);
    rst_n = 1'b0;
    source_queue.delete();
    source_busy = 1'b0;
    source_beat = 0;
    coef_valid = 1'b0;
    outstanding.delete();
    expected.delete();
    model.reset();
    lambda_forced(0);
    lambda_register = 0;
    lambda_c_register = 0;
    pic_w_register = 32'h78;
    table_written = '0;
    blocks_since_reset = 0;
    starts_closed = NEVER;
  endtask

  task automatic compute_reset_release();
    @(posedge clk);
    #(period_ns * 0.41);
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset_assert(int unsigned cycles);
    fabric_reset_hold = cycles;
    fabric_reset_go = 1'b1;
    while (fabric_reset_go || hresetn === 1'b1)
      @(posedge hclk);
  endtask

  task automatic fabric_reset_wait();
    while (hresetn !== 1'b1)
      @(posedge hclk);
  endtask

  // ============================================================
  // Engine control
  // ============================================================

  function automatic bit [19:0] random_token_word();
    bit [19:0] word;
    for (int field = 0; field < 4; field++)
      word[5 * field +: 5] = 5'(random_test.range(1, 31));
    return word;
  endfunction

  task automatic load_table(bit standard, bit burst = 1'b0, int unsigned count = TABLE_WORDS, int unsigned first = 0);
    int ids[$];
    for (int unsigned n = first; n < first + count; n++) begin
      bit [31:0] word = {random_test.next() & 32'hFFF0_0000} | (standard ? standard_token_word(n) : random_token_word());
      ids.push_back(post(ADDR_TABLE + 4 * n, 1'b1, word, 3'd2, burst && n != first ? 2'b11 : 2'b10, 1'b1,
                         burst ? 3'b001 : 3'b000));
    end
    foreach (ids[k])
      access_expect(ids[k], 1'b0);
  endtask

  task automatic start_engine(int unsigned lambda, int unsigned width);
    reg_write(ADDR_LAMBDA, lambda);
    reg_write(ADDR_PIC_W, width);
    starts_closed = NEVER;
    reg_write(ADDR_CTRL, 32'h1);
    reg_check(ADDR_STATUS, TABLE_VALID, "after ENABLE");
    repeat (4) @(posedge clk);
  endtask

  task automatic check_reset_values();
    reg_check(ADDR_CTRL, 32'h0, "after reset");
    reg_check(ADDR_STATUS, DRAINED | IDLE, "after reset");
    reg_check(ADDR_LAMBDA, 32'h0, "after reset");
    reg_check(ADDR_LAMBDA_C, 32'h0, "after reset");
    reg_check(ADDR_PIC_W, 32'h78, "after reset");
    reg_check(ADDR_BLOCKS, 32'h0, "after reset");
  endtask

  task automatic boot(int unsigned lambda, int unsigned width, bit standard = 1'b1);
    bit [31:0] id;
    stage = "boot";
    reg_read(ADDR_ID, id);
    if (id !== ID_VALUE)
      fail($sformatf("ID reads %08h, expected %08h", id, ID_VALUE));
    contexts = id[7:0];
    check_reset_values();
    reg_write(ADDR_CTRL, 32'h1, 1'b1);
    load_table(standard);
    reg_check(ADDR_STATUS, DRAINED | TABLE_VALID | IDLE, "after the table load");
    start_engine(lambda, width);
  endtask

  task automatic wait_source();
    longint unsigned start = cycle;
    stage = "sending blocks";
    while (source_queue.size() != 0 || source_busy) begin
      @(posedge clk);
      if (cycle - start > 100000)
        fail("the source could not send its blocks within 100000 cycles");
    end
  endtask

  task automatic wait_outputs();
    stage = "waiting for the level beats";
    wait_source();
    while (outstanding.size() != 0 || expected.size() != 0)
      @(posedge clk);
  endtask

  // Clear ENABLE once the source is empty and wait for DRAINED. Every
  // accepted block must have left by then.
  task automatic drain();
    stage = "drain";
    wait_source();
    reg_write(ADDR_CTRL, 32'h0);
    poll_status(DRAINED, DRAINED);
    if (outstanding.size() != 0 || expected.size() != 0)
      fail($sformatf("DRAINED with %0d blocks still outstanding", outstanding.size()));
    reg_check(ADDR_STATUS, DRAINED | IDLE | (&table_written ? TABLE_VALID : 32'h0), "when drained");
  endtask

  task automatic finish_run();
    string counts = "";
    wait_outputs();
    drain();
    reg_check(ADDR_BLOCKS, blocks_since_reset, "as the blocks sent out");
    foreach (seen_total_coeff[k])
      counts = {counts, $sformatf(" %0d", seen_total_coeff[k])};
    $display("blocks %0d, directed cases %0d, lambda changes %0d, worst latency %0d cycles", blocks_done,
             records_checked, lambda_changes, worst_latency);
    $display("blocks by TotalCoeff 0 to 16:%s", counts);
    $display("blocks by nC class: %0d %0d %0d %0d, chroma blocks with TotalCoeff 15: %0d", seen_nc_class[0],
             seen_nc_class[1], seen_nc_class[2], seen_nc_class[3], seen_chroma_15);
    if (records_checked != records_sent)
      fail($sformatf("%0d directed cases sent, %0d checked", records_sent, records_checked));
  endtask

  // ============================================================
  // Pictures
  // ============================================================

  typedef struct {
    int unsigned width;
    int unsigned rows;
    int unsigned slices[$];      // macroblock addresses where a slice starts
    int unsigned drop_percent;   // availability withheld although allowed
    profile_t    profile;
    int unsigned mix_percent;    // blocks of another profile
    int unsigned gap_percent;    // blocks preceded by an input gap
    int unsigned gaps[$];
    int unsigned kind3_percent;  // luma blocks sent with kind 3
  } picture_t;

  function automatic profile_t mixed_profile(picture_t picture);
    profile_t others[8] = '{PROFILE_ZERO, PROFILE_DENSE, PROFILE_NEAR, PROFILE_LARGE, PROFILE_ONES,
                            PROFILE_WILD, PROFILE_HALF, PROFILE_BOUNDARY};
    if (random_test.chance(picture.mix_percent))
      return others[random_test.below(8)];
    return picture.profile;
  endfunction

  function automatic void queue_block(block_header_t header, profile_t profile, int unsigned gap, int unsigned width,
                                      int unsigned lambda = 0);
    item_t item;
    make_block(random_test, header, profile, item.beats, lambda);
    item.pic_width = width;
    item.record = "";
    item.gap = gap;
    item.last_gap = 0;
    source_queue.push_back(item);
  endfunction

  function automatic void queue_macroblock(picture_t picture, int unsigned address, int unsigned slice_first,
                                           profile_t forced[24], bit use_forced, int unsigned lambda = 0);
    block_header_t header;
    int unsigned x = address % picture.width;
    header.left_available = x != 0 && address - 1 >= slice_first && !random_test.chance(picture.drop_percent);
    header.upper_available = address >= picture.width && address - picture.width >= slice_first &&
                             !random_test.chance(picture.drop_percent);
    for (int unsigned block = 0; block < 24; block++) begin
      int unsigned gap = 0;
      header.kind = block < 16 ? 0 : block < 20 ? 1 : 2;
      if (header.kind == 0 && random_test.chance(picture.kind3_percent))
        header.kind = 3;
      header.index = block < 16 ? block : block % 4;
      header.picture_start = address == 0 && block == 0;
      header.slice_start = address == slice_first && block == 0;
      if (picture.gaps.size() != 0 && random_test.chance(picture.gap_percent))
        gap = picture.gaps[random_test.below(picture.gaps.size())];
      queue_block(header, use_forced ? forced[block] : mixed_profile(picture), gap, picture.width, lambda);
    end
  endfunction

  function automatic void queue_picture(picture_t picture);
    int unsigned slice_first = 0;
    profile_t none[24];
    for (int unsigned address = 0; address < picture.width * picture.rows; address++) begin
      if (address inside {picture.slices})
        slice_first = address;
      queue_macroblock(picture, address, slice_first, none, 1'b0);
    end
  endfunction

  function automatic picture_t plain_picture(int unsigned width, int unsigned rows, profile_t profile);
    picture_t picture;
    picture.width = width;
    picture.rows = rows;
    picture.slices = '{0};
    picture.drop_percent = 0;
    picture.profile = profile;
    picture.mix_percent = 10;
    picture.gap_percent = 0;
    picture.kind3_percent = 2;
    return picture;
  endfunction

  // ============================================================
  // Runs
  // ============================================================

  task automatic run_workload();
    picture_t picture;
    longint unsigned span;
    int unsigned first;
    int unsigned last;
    bit [31:0] id;
    real per_block;
    boot(56, 4);
    pace = 18;
    steady = 1'b1;
    picture = plain_picture(4, 3, PROFILE_VIDEO);
    picture.slices = '{0, 6};
    picture.mix_percent = 4;
    picture.drop_percent = 5;
    queue_picture(picture);
    picture.rows = 2;
    picture.slices = '{0, 3};
    queue_picture(picture);
    wait_outputs();
    first = 48;
    last = headers.size() - 48;
    span = headers[last] - headers[first];
    per_block = real'(span) / real'(last - first);
    $display("FIGURE cycles_per_block %0.3f", per_block);
    if (per_block > 18.0)
      fail($sformatf("%0.3f cycles per block, above 18", per_block));
    reg_read(ADDR_ID, id);
    $display("FIGURE contexts %0d", id[7:0]);
    finish_run();
  endtask

  // Without stalls the latency is fixed, so every block is held to the
  // exact figure and not just to the limit.
  task automatic run_latency();
    picture_t picture;
    int unsigned limit;
    boot(40, 2);
    steady = 1'b1;
    latency_exact = 1'b1;
    pace = 18;
    picture = plain_picture(2, 1, PROFILE_VIDEO);
    picture.mix_percent = 30;
    picture.gap_percent = 100;
    picture.gaps = '{90};
    queue_picture(picture);
    picture = plain_picture(2, 1, PROFILE_VIDEO);
    picture.mix_percent = 30;
    queue_picture(picture);
    wait_outputs();
    limit = 44 + 16 * contexts;
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (worst_latency > limit)
      fail($sformatf("latency of %0d cycles, above %0d", worst_latency, limit));
    if (latency_checked < 24)
      fail($sformatf("only %0d blocks with levels were timed", latency_checked));
    finish_run();
  endtask

  task automatic run_stalls();
    picture_t picture;
    ready_mode_t modes[5] = '{READY_RANDOM, READY_SHORT_SPELLS, READY_LONG_SPELLS, READY_TOGGLE, READY_RANDOM};
    int unsigned held_before;
    boot(24, 3);
    pace = 0;
    beat_gap_percent = 10;
    picture = plain_picture(3, 1, PROFILE_VIDEO);
    picture.mix_percent = 30;
    foreach (modes[k]) begin
      ready_mode = modes[k];
      ready_percent = k == 0 ? 50 : 85;
      held_before = held_off;
      queue_picture(picture);
      wait_outputs();
      if (modes[k] == READY_LONG_SPELLS && held_off == held_before)
        fail("long stalls of the level port never held off a coefficient beat");
    end
    ready_mode = READY_HIGH;
    finish_run();
  endtask

  task automatic run_resets();
    picture_t picture;
    bit [31:0] data;
    int id;
    boot(40, 3);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    picture = plain_picture(3, 2, PROFILE_VIDEO);
    queue_picture(picture);

    // rst_n alone in mid-traffic, with level beats held in the output, a
    // block half received and an access waiting on the compute side
    wait (blocks_done >= 30);
    ready_mode = READY_LOW;
    for (int wait_cycles = 0; wait_cycles < 3000 && (lvl_valid !== 1'b1 || !(source_beat inside {[2:6]})); wait_cycles++)
      @(posedge clk);
    compute_reset_assert();
    ready_mode = READY_RANDOM;
    repeat (6) @(posedge clk);
    id = post(ADDR_LAMBDA, 1'b1, 32'd77);
    repeat (12) @(posedge clk);
    if (accesses[id].done)
      fail("an AHB access completed while the compute side was in reset");

    // the first beat of the next picture is offered before rst_n rises
    picture = plain_picture(3, 2, PROFILE_VIDEO);
    queue_picture(picture);
    compute_reset_release();
    access_expect(id, 1'b0);
    reg_check(ADDR_LAMBDA, 32'd77, "after a write that waited for rst_n");
    reg_check(ADDR_LAMBDA_C, 32'd77, "after a LAMBDA write that waited for rst_n");
    reg_check(ADDR_CTRL, 32'h0, "after rst_n");
    reg_check(ADDR_STATUS, DRAINED | IDLE, "after rst_n");
    reg_check(ADDR_PIC_W, 32'h78, "after rst_n");
    reg_check(ADDR_BLOCKS, 32'h0, "after rst_n");
    reg_write(ADDR_CTRL, 32'h1, 1'b1);
    load_table(1'b1, 1'b1, TABLE_WORDS - 1);
    reg_check(ADDR_STATUS, DRAINED | IDLE, "with one table word missing");
    reg_write(ADDR_CTRL, 32'h1, 1'b1);
    load_table(1'b1, 1'b0, 1, TABLE_WORDS - 1);
    reg_check(ADDR_STATUS, DRAINED | IDLE | TABLE_VALID, "after the table reload");
    if (source_beat != 0 || outstanding.size() != 0 || !coef_valid)
      fail("the beat offered across rst_n was not held off");
    start_engine(40, 3);

    // hresetn alone in mid-traffic, cutting a read short
    wait (blocks_since_reset >= 40);
    void'(post(ADDR_STATUS, 1'b0, 32'h0));
    repeat (2) @(posedge hclk);
    fabric_reset_assert(5);
    id = post(ADDR_LAMBDA, 1'b1, 32'd300);
    fabric_reset_wait();
    access_expect(id, 1'b0);
    reg_check(ADDR_LAMBDA, 32'd300, "after a write in the first cycle after hresetn");
    reg_check(ADDR_LAMBDA_C, 32'd300, "after a LAMBDA write in the first cycle after hresetn");
    reg_check(ADDR_CTRL, 32'h1, "after hresetn");
    reg_check(ADDR_PIC_W, 32'd3, "after hresetn");
    reg_check(ADDR_ID, ID_VALUE, "after hresetn");

    // LAMBDA_C kept through hresetn, and read in the first cycle after it
    reg_write(ADDR_LAMBDA_C, 32'd555);
    fabric_reset_assert(4);
    id = post(ADDR_LAMBDA_C, 1'b0, 32'h0);
    fabric_reset_wait();
    access_expect(id, 1'b0);
    if (accesses[id].rdata !== 32'd555)
      fail($sformatf("LAMBDA_C reads %08h in the first cycle after hresetn, written 555", accesses[id].rdata));
    reg_check(ADDR_LAMBDA, 32'd300, "after a second hresetn");
    wait_outputs();

    // both resets, the fabric side released first with an access waiting
    compute_reset_assert();
    fabric_reset_assert(3);
    id = post(ADDR_PIC_W, 1'b1, 32'd2);
    fabric_reset_wait();
    repeat (30) @(posedge clk);
    if (accesses[id].done)
      fail("an AHB access completed while the compute side was in reset");
    compute_reset_release();
    access_expect(id, 1'b0);
    reg_check(ADDR_PIC_W, 32'd2, "after both resets");
    reg_check(ADDR_LAMBDA, 32'h0, "after both resets");
    reg_check(ADDR_LAMBDA_C, 32'h0, "after both resets");
    reg_check(ADDR_STATUS, DRAINED | IDLE, "after both resets");
    load_table(1'b1);
    start_engine(64, 2);
    picture = plain_picture(2, 2, PROFILE_VIDEO);
    queue_picture(picture);

    // rst_n at other points of dense traffic
    ready_mode = READY_HIGH;
    pace = 18;
    for (int round = 0; round < 3; round++) begin
      wait_outputs();
      picture = plain_picture(2, 1, PROFILE_VIDEO);
      queue_picture(picture);
      repeat (random_test.range(40, 400))
        @(posedge clk);
      compute_reset_assert(0.2 + 0.1 * random_test.below(8));
      repeat (random_test.range(1, 12))
        @(posedge clk);
      compute_reset_release();
      load_table(1'b1, 1'b1);
      start_engine(64, 2);
    end
    queue_picture(picture);
    finish_run();
  endtask

  // Random writes of LAMBDA and LAMBDA_C until the source is empty
  task automatic lambda_writes();
    int unsigned writes = 0;
    while (source_queue.size() != 0 || source_busy) begin
      int unsigned value;
      bit chroma_only = random_test.chance(50);
      case (random_test.below(6))
        0: value = 2;
        1: value = 16;
        2: value = random_test.below(4096);
        3: value = 4095;
        4: value = 0;
        default: value = writes % 2 == 0 ? 2 : 16;
      endcase
      reg_write(chroma_only ? ADDR_LAMBDA_C : ADDR_LAMBDA, value | (random_test.next() & 32'hFFFF_F000));
      writes++;
      if (random_test.chance(15)) begin
        reg_check(ADDR_LAMBDA, lambda_register, "after a write during traffic");
        reg_check(ADDR_LAMBDA_C, lambda_c_register, "after a write during traffic");
      end
    end
  endtask

  // The second picture comes in bursts against a stalling level port,
  // so that blocks are also dispatched after their word 7 is read back
  // from the bank.
  task automatic run_lambda();
    picture_t picture;
    boot(2, 3);
    pace = 18;
    steady = 1'b1;
    picture = plain_picture(3, 2, PROFILE_BOUNDARY);
    picture.mix_percent = 40;
    queue_picture(picture);
    lambda_writes();
    wait_outputs();
    steady = 1'b0;
    pace = 0;
    ready_mode = READY_SHORT_SPELLS;
    picture = plain_picture(3, 1, PROFILE_BOUNDARY);
    picture.mix_percent = 40;
    queue_picture(picture);
    lambda_writes();
    wait_outputs();
    ready_mode = READY_HIGH;
    pace = 18;
    steady = 1'b1;
    reg_write(ADDR_LAMBDA_C, 32'd3000);
    reg_write(ADDR_LAMBDA, 32'd123);
    reg_check(ADDR_LAMBDA_C, 32'd123, "after a LAMBDA write over it");
    picture = plain_picture(3, 1, PROFILE_NEAR);
    queue_picture(picture);
    wait_outputs();
    if (lambda_log[lambda_index].luma != 123 || lambda_log[lambda_index].chroma != 123)
      fail("blocks sent after the last LAMBDA write did not use it");
    if (lambda_changes < blocks_done / 4)
      fail($sformatf("lambda changed only %0d times over %0d blocks", lambda_changes, blocks_done));

    send_lambda_cases();
    finish_run();
  endtask

  task automatic run_table();
    picture_t picture;
    bit [31:0] data;
    int ids[$];
    bit [11:0] unmapped[8] = '{12'h01C, 12'h020, 12'h100, 12'h3FC, 12'h510, 12'h514, 12'h800, 12'hFFC};
    reg_read(ADDR_ID, data);
    contexts = data[7:0];
    check_reset_values();

    // ERROR responses, each without effect
    reg_write(ADDR_CTRL, 32'h1, 1'b1);
    reg_check(ADDR_CTRL, 32'h0, "after ENABLE without a table");
    foreach (unmapped[k]) begin
      reg_write(unmapped[k], random_test.next(), 1'b1);
      reg_read(unmapped[k], data, 1'b1);
    end
    reg_write(ADDR_LAMBDA, 32'h0000_0ABC, 1'b1, 3'd0);
    reg_write(ADDR_LAMBDA, 32'h0000_0ABC, 1'b1, 3'd1);
    reg_write(ADDR_LAMBDA, 32'h0000_0ABC, 1'b1, 3'd3);
    reg_read(ADDR_LAMBDA, data, 1'b1, 3'd1);
    reg_write(ADDR_LAMBDA + 1, 32'h0000_0ABC, 1'b1);
    reg_write(ADDR_LAMBDA + 2, 32'h0000_0ABC, 1'b1);
    reg_read(ADDR_PIC_W + 3, data, 1'b1);
    reg_write(ADDR_LAMBDA_C, 32'h0000_0ABC, 1'b1, 3'd0);
    reg_write(ADDR_LAMBDA_C, 32'h0000_0ABC, 1'b1, 3'd1);
    reg_read(ADDR_LAMBDA_C, data, 1'b1, 3'd0);
    reg_write(ADDR_LAMBDA_C + 1, 32'h0000_0ABC, 1'b1);
    reg_write(ADDR_LAMBDA_C + 3, 32'h0000_0ABC, 1'b1);
    reg_read(ADDR_LAMBDA_C + 2, data, 1'b1);
    reg_write(ADDR_TABLE + 2, 32'h1, 1'b1);
    reg_write(ADDR_TABLE + 4, 32'h1, 1'b1, 3'd1);
    reg_check(ADDR_LAMBDA, 32'h0, "after refused writes");
    reg_check(ADDR_LAMBDA_C, 32'h0, "after refused writes");
    reg_write(ADDR_ID, 32'h0, 1'b1);
    reg_write(ADDR_STATUS, 32'hF, 1'b1);
    reg_write(ADDR_BLOCKS, 32'h55, 1'b1);
    reg_check(ADDR_ID, ID_VALUE, "after a refused write");
    reg_check(ADDR_BLOCKS, 32'h0, "after a refused write");
    reg_check(ADDR_STATUS, DRAINED | IDLE, "after refused writes");

    // transfers the slave must ignore
    void'(post(ADDR_LAMBDA, 1'b1, 32'h111, 3'd2, 2'b10, 1'b0));
    void'(post(ADDR_LAMBDA, 1'b1, 32'h222, 3'd2, 2'b00, 1'b1));
    void'(post(ADDR_LAMBDA, 1'b1, 32'h333, 3'd2, 2'b01, 1'b1));
    void'(post(ADDR_LAMBDA_C, 1'b1, 32'h444, 3'd2, 2'b10, 1'b0));
    void'(post(ADDR_LAMBDA_C, 1'b1, 32'h555, 3'd2, 2'b01, 1'b1));
    reg_check(ADDR_LAMBDA, 32'h0, "after IDLE, BUSY and unselected writes");
    reg_check(ADDR_LAMBDA_C, 32'h0, "after IDLE, BUSY and unselected writes");

    // unused bits, and LAMBDA_C written alone and through LAMBDA
    reg_write(ADDR_LAMBDA_C, 32'hFFFF_F5A5);
    reg_check(ADDR_LAMBDA_C, 32'h0000_05A5);
    reg_check(ADDR_LAMBDA, 32'h0, "after a LAMBDA_C write");
    reg_write(ADDR_LAMBDA, 32'hFFFF_FFFF);
    reg_check(ADDR_LAMBDA, 32'h0000_0FFF);
    reg_check(ADDR_LAMBDA_C, 32'h0000_0FFF, "after a LAMBDA write");
    reg_write(ADDR_PIC_W, 32'hFFFF_FF85);
    reg_check(ADDR_PIC_W, 32'h0000_0005);
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_check(ADDR_CTRL, 32'h0);

    // back-to-back transfers around an ERROR
    cancel_percent = 0;
    ids.delete();
    ids.push_back(post(ADDR_LAMBDA, 1'b1, 32'h5));
    ids.push_back(post(12'h020, 1'b1, 32'h0));
    ids.push_back(post(ADDR_LAMBDA, 1'b1, 32'h6));
    ids.push_back(post(ADDR_ID, 1'b1, 32'h0));
    ids.push_back(post(ADDR_LAMBDA, 1'b0, 32'h0));
    foreach (ids[k])
      access_expect(ids[k], k inside {1, 3});
    if (accesses[ids[4]].rdata != 32'h6)
      fail("a read behind an ERROR returned the wrong LAMBDA");
    cancel_percent = 100;
    ids.delete();
    ids.push_back(post(ADDR_LAMBDA, 1'b1, 32'h7));
    ids.push_back(post(12'h020, 1'b0, 32'h0));
    ids.push_back(post(ADDR_LAMBDA, 1'b1, 32'h8));
    ids.push_back(post(ADDR_STATUS, 1'b1, 32'h0));
    ids.push_back(post(ADDR_LAMBDA, 1'b0, 32'h0));
    foreach (ids[k])
      access_expect(ids[k], k inside {1, 3});
    if (accesses[ids[4]].rdata != 32'h8)
      fail("a read behind a cancelled transfer returned the wrong LAMBDA");
    cancel_percent = 50;

    // TABLE_VALID needs every one of the 68 words
    load_table(1'b0, 1'b1, TABLE_WORDS - 1);
    reg_check(ADDR_STATUS, DRAINED | IDLE, "with word 67 missing");
    load_table(1'b0, 1'b0, 1, 5);
    reg_check(ADDR_STATUS, DRAINED | IDLE, "with word 67 missing after a rewrite");
    reg_write(ADDR_CTRL, 32'h1, 1'b1);
    load_table(1'b0, 1'b0, 1, TABLE_WORDS - 1);
    reg_check(ADDR_STATUS, DRAINED | IDLE | TABLE_VALID, "with all words written");

    // read-back in bursts
    ids.delete();
    for (int n = 0; n < TABLE_WORDS; n++)
      ids.push_back(post(ADDR_TABLE + 4 * n, 1'b0, 32'h0, 3'd2, n == 0 ? 2'b10 : 2'b11, 1'b1, 3'b001));
    foreach (ids[k]) begin
      access_expect(ids[k], 1'b0);
      if (accesses[ids[k]].rdata !== {12'h0, table_copy[k]})
        fail($sformatf("table word %0d reads %08h, written %05h", k, accesses[ids[k]].rdata, table_copy[k]));
    end

    // traffic with the loaded table
    start_engine(48, 2);
    pace = 18;
    picture = plain_picture(2, 1, PROFILE_VIDEO);
    picture.mix_percent = 40;
    queue_picture(picture);
    wait_outputs();
    reg_write(ADDR_TABLE + 8, 32'h1, 1'b1);
    reg_read(ADDR_TABLE + 8, data, 1'b1);

    // table access while blocks drain
    ready_mode = READY_LOW;
    queue_picture(picture);
    while (blocks_in < 48 + 6)
      @(posedge clk);
    reg_write(ADDR_CTRL, 32'h0);
    starts_closed = accesses[accesses.size() - 1].t_end;
    reg_check(ADDR_STATUS, TABLE_VALID, "with blocks held in the output");
    reg_write(ADDR_TABLE + 4 * 9, 32'h1, 1'b1);
    reg_read(ADDR_TABLE + 4 * 9, data, 1'b1);
    reg_write(ADDR_TABLE + 4 * 40, 32'h7FFF, 1'b1);
    ready_mode = READY_HIGH;
    poll_status(DRAINED, DRAINED);
    if (outstanding.size() != 0)
      fail("DRAINED with blocks outstanding");
    reg_check(ADDR_TABLE + 4 * 9, {12'h0, table_copy[9]}, "after a refused write");
    reg_check(ADDR_TABLE + 4 * 40, {12'h0, table_copy[40]}, "after a refused write");
    if (source_queue.size() + (source_busy ? 1 : 0) == 0)
      fail("the source ran dry before ENABLE was cleared");
    starts_closed = NEVER;
    reg_write(ADDR_CTRL, 32'h1);
    finish_run();
  endtask

  task automatic run_bist();
    picture_t picture;
    boot(40, 2);
    pace = 18;
    picture = plain_picture(2, 1, PROFILE_VIDEO);
    queue_picture(picture);
    drain();
    bist_session(1'b1, 256, 1500);
    load_table(1'b1);
    start_engine(40, 2);
    queue_picture(picture);
    drain();

    // a picture waits at the input through the second session
    starts_closed = $realtime;
    queue_picture(picture);
    bist_session(1'b0, 16, 300);
    load_table(1'b1, 1'b1);
    start_engine(72, 2);
    finish_run();
  endtask

  // ============================================================
  // SRAM test port
  // ============================================================

  typedef struct {
    bit          enable;
    bit [2:0]    select;
    bit          write;
    bit          read;
    bit [7:0]    addr;
    bit [63:0]   data;
    bit [63:0]   value;
    bit          must_differ;
  } bist_command_t;

  typedef struct {
    longint unsigned due;
    bit [63:0]       value;
    bit              must_differ;
    int unsigned     select;
    int unsigned     addr;
  } bist_read_t;

  bist_command_t bist_commands[$];
  bist_read_t    bist_reads[$];
  bit [63:0]     bist_memory[6][256];
  bit            bist_holding = 1'b0;
  bit [63:0]     bist_held;

  localparam int unsigned BIST_WIDTH[8] = '{64, 64, 32, 32, 48, 32, 64, 64};

  // The data of a read sampled at edge k is on bist_dout from edge k + 4,
  // and is checked at edge k + 5, just before the next read's data may
  // replace it. Between reads bist_dout must hold, writes included.
  always @(posedge clk) begin
    if (bist_reads.size() != 0 && bist_reads[0].due == cycle) begin
      bist_read_t read;
      read = bist_reads.pop_front();
      if (read.must_differ ? bist_dout === read.value : bist_dout !== read.value)
        fail($sformatf("BIST read of SRAM %0d word %0d gave %016h, %s %016h", read.select, read.addr, bist_dout,
                       read.must_differ ? "the same as a dropped write of" : "expected", read.value));
      bist_held = bist_dout;
      bist_holding = 1'b1;
    end else if (bist_holding && bist_dout !== bist_held)
      fail($sformatf("bist_dout changed from %016h to %016h between reads", bist_held, bist_dout));
    if (bist_commands.size() != 0) begin
      bist_command_t command;
      command = bist_commands.pop_front();
      if (!command.enable)
        bist_holding = 1'b0;
      bist_en <= #(SKEW) command.enable;
      bist_sel <= #(SKEW) command.select;
      bist_men <= #(SKEW) command.write || command.read;
      bist_wen <= #(SKEW) command.write;
      bist_ren <= #(SKEW) command.read;
      bist_addr <= #(SKEW) command.addr;
      bist_din <= #(SKEW) command.data;
      if (command.read) begin
        bist_read_t read;
        read.due = cycle + 6;
        read.value = command.value;
        read.must_differ = command.must_differ;
        read.select = command.select;
        read.addr = command.addr;
        bist_reads.push_back(read);
      end
    end else begin
      bist_men <= #(SKEW) 1'b0;
      bist_wen <= #(SKEW) 1'b0;
      bist_ren <= #(SKEW) 1'b0;
      bist_din <= #(SKEW) {random_source.next(), random_source.next()};
    end
  end

  function automatic void bist_push(bit enable, bit [2:0] select, bit write, bit read, bit [7:0] addr,
                                    bit [63:0] data, bit [63:0] value = '0, bit must_differ = 1'b0);
    bist_command_t command;
    command.enable = enable;
    command.select = select;
    command.write = write;
    command.read = read;
    command.addr = addr;
    command.data = data;
    command.value = value;
    command.must_differ = must_differ;
    bist_commands.push_back(command);
  endfunction

  function automatic bit [63:0] bist_mask(int unsigned select);
    return BIST_WIDTH[select] == 64 ? ~64'h0 : (64'h1 << BIST_WIDTH[select]) - 1;
  endfunction

  // Writes with bist_sel 6 and 7 must reach no SRAM, and every write
  // carries ones above the SRAM's width.
  function automatic void bist_write(int unsigned select, int unsigned addr, bit [63:0] data);
    bist_push(1'b1, select, 1'b1, 1'b0, addr, data | ~bist_mask(select));
    if (select < 6)
      bist_memory[select][addr] = data & bist_mask(select);
  endfunction

  function automatic void bist_read(int unsigned select, int unsigned addr);
    bist_push(1'b1, select, 1'b0, 1'b1, addr, {random_test.next(), random_test.next()}, bist_memory[select][addr]);
  endfunction

  task automatic bist_wait();
    while (bist_commands.size() != 0 || bist_reads.size() != 0)
      @(posedge clk);
  endtask

  function automatic bit [63:0] bist_pattern(int unsigned select, int unsigned addr, int unsigned pass);
    bit [63:0] value = {32'(select * 32'h0101_0101 ^ addr * 32'h9E37_79B9 ^ seed), 32'(addr * 32'h0001_0003 ^ seed * 7)};
    return pass[0] ? ~value : value;
  endfunction

  // A write offered with the rise of bist_en lies outside the test window
  // and must be dropped.
  task automatic bist_session(bit full, int unsigned words, int unsigned mixed);
    bit [63:0] dropped = {random_test.next(), random_test.next()};
    bit [31:0] data;
    stage = "BIST entry";
    bist_push(1'b1, 3'd0, 1'b1, 1'b0, 8'h5A, dropped);
    bist_wait();
    table_written = '0;
    reg_write(ADDR_TABLE + 4, 32'h3, 1'b1);
    reg_read(ADDR_TABLE + 4, data, 1'b1);
    reg_write(ADDR_CTRL, 32'h1, 1'b1);
    reg_check(ADDR_CTRL, 32'h0, "after ENABLE during BIST");
    poll_status(BIST_ACTIVE, BIST_ACTIVE);
    reg_check(ADDR_STATUS, DRAINED | BIST_ACTIVE, "during BIST");

    // patterns and their complements
    stage = "BIST accesses";
    if (full)
      bist_push(1'b1, 3'd0, 1'b0, 1'b1, 8'h5A, '0, dropped, 1'b1);
    for (int unsigned pass = 0; pass < (full ? 2 : 1); pass++) begin
      for (int unsigned select = 0; select < 8; select++)
        for (int unsigned addr = 0; addr < words; addr++)
          if (select < 6 || addr % 16 == 3)
            bist_write(select, addr, select < 6 ? bist_pattern(select, addr, pass) : ~bist_pattern(0, addr, pass));
      for (int unsigned select = 0; select < 6; select++)
        for (int unsigned addr = 0; addr < words; addr++)
          bist_read(select, addr);
    end

    // reads and writes mixed over the SRAMs
    for (int unsigned access = 0; access < mixed; access++) begin
      int unsigned select = random_test.below(8);
      int unsigned addr = random_test.below(words);
      case (random_test.below(10))
        0:
          bist_push(1'b1, select, 1'b0, 1'b0, addr, '0);
        1, 2, 3, 4:
          bist_write(select, addr, {random_test.next(), random_test.next()});
        default:
          if (select < 6)
            bist_read(select, addr);
      endcase
    end

    repeat (4)
      bist_push(1'b1, 3'd0, 1'b0, 1'b0, 8'h0, '0);
    bist_wait();
    bist_push(1'b0, 3'd0, 1'b0, 1'b0, 8'h0, '0);
    bist_wait();
    stage = "BIST exit";
    poll_status(BIST_ACTIVE, 32'h0);
    reg_check(ADDR_STATUS, DRAINED | IDLE, "after BIST");
    reg_write(ADDR_CTRL, 32'h1, 1'b1);
  endtask

  // ============================================================
  // Directed cases
  // ============================================================

  localparam int CASE_WORDS = 1456;

  string case_files[19] = '{
    "tie_code", "tie_rank", "tie_terminal", "tie_class", "chroma_one", "chroma_full", "luma_full",
    "luma_empty", "escape_s0_19", "escape_s0_28", "escape_s3", "floor_limits", "saturation",
    "floor_zero_max", "floor_mismatch", "run_before", "trailing_ones", "kind3_luma", "nc_stream"};

  // Until every block sent so far that a write can change has shown its
  // header. A LAMBDA_C write changes chroma blocks alone.
  task automatic wait_headers(bit chroma_only);
    bit waiting = 1'b1;
    wait_source();
    stage = "waiting for headers";
    while (waiting) begin
      waiting = 1'b0;
      foreach (outstanding[k])
        if (!chroma_only || chroma_kind(32'(outstanding[k].beats[0][59:58])))
          waiting = 1'b1;
      if (waiting)
        @(posedge clk);
    end
  endtask

  // A write marked for traffic leaves blocks that it cannot change in
  // flight. Any other write waits until every block has left.
  task automatic case_write(bit [11:0] address, bit [31:0] data, bit traffic);
    if (traffic)
      wait_headers(address == ADDR_LAMBDA_C);
    else
      wait_outputs();
    reg_write(address, data);
  endtask

  task automatic case_reset();
    wait_outputs();
    compute_reset_assert();
    repeat (3) @(posedge clk);
    compute_reset_release();
    load_table(1'b1);
    reg_write(ADDR_CTRL, 32'h1);
    repeat (4) @(posedge clk);
  endtask

  // A file holds block records and commands, whose formats
  // tests/cases/README.rst gives. Before a record of the older form,
  // LAMBDA and PIC_W are written with its values while no block waits
  // for dispatch, because the order between a write and a dispatch in
  // its handshake is free. A record that gives LAMBDA_C must find the
  // registers as the commands before it left them.
  task automatic send_cases(string name);
    bit [71:0] words[CASE_WORDS];
    int records = 0;
    int base = 0;
    string path = {"tests/cases/", name, ".hex"};
    foreach (words[k])
      words[k] = '0;
    $readmemh(path, words);
    while (base < CASE_WORDS) begin
      bit [71:0] control = words[base];
      item_t item;

      // Commands
      if (control[71:68] == 4'h5) begin
        case_write(control[59:48], control[31:0], control[64]);
        base++;
        continue;
      end
      if (control[71:68] == 4'h6) begin
        reg_check(control[59:48], control[31:0], $sformatf("at word %0d of %s", base, name));
        base++;
        continue;
      end
      if (control[71:68] == 4'h7) begin
        case_reset();
        base++;
        continue;
      end
      if (control[71:68] != 4'hA || base + 14 > CASE_WORDS)
        break;

      // Block record
      if (!control[36]) begin
        if (control[11:0] != lambda_register || control[11:0] != lambda_c_register ||
            control[22:16] != pic_w_register) begin
          wait_outputs();
          reg_write(ADDR_LAMBDA, control[11:0]);
          reg_write(ADDR_PIC_W, control[22:16]);
        end
      end else if (control[11:0] != lambda_register || control[35:24] != lambda_c_register ||
                   control[22:16] != pic_w_register)
        fail($sformatf("%s record %0d expects LAMBDA %0d, LAMBDA_C %0d and PIC_W %0d, the registers hold %0d, %0d and %0d",
                       name, records, control[11:0], control[35:24], control[22:16], lambda_register,
                       lambda_c_register, pic_w_register));
      for (int beat = 0; beat < 8; beat++)
        item.beats[beat] = words[base + 1 + beat];
      for (int beat = 0; beat < 5; beat++)
        item.recorded[beat] = words[base + 9 + beat][63:0];
      item.pic_width = pic_w_register;
      item.gap = 0;
      item.last_gap = 0;
      item.record = $sformatf("%s record %0d", name, records);
      source_queue.push_back(item);
      records++;
      records_sent++;
      base += 14;
    end
    if (records == 0)
      fail($sformatf("no record read from %s", path));
  endtask

  // Directed cases of the chroma lambda
  string lambda_files[3] = '{"lambda_chroma", "lambda_chroma_order", "lambda_chroma_reset"};

  task automatic send_lambda_cases();
    foreach (lambda_files[k])
      send_cases(lambda_files[k]);
    wait_outputs();
  endtask

  task automatic run_extremes();
    picture_t picture;
    profile_t plan[24];
    int unsigned address = 0;
    boot(40, 2);
    pace = 18;
    foreach (case_files[k])
      send_cases(case_files[k]);
    wait_outputs();
    reg_write(ADDR_LAMBDA, 40);
    reg_write(ADDR_PIC_W, 2);
    picture = plain_picture(2, 4, PROFILE_VIDEO);
    picture.kind3_percent = 25;
    for (int unsigned group = 0; group < 8; group++) begin
      profile_t luma;
      profile_t chroma;
      case (group)
        0: begin luma = PROFILE_ZERO;   chroma = PROFILE_ZERO;   end
        1: begin luma = PROFILE_DENSE;  chroma = PROFILE_DENSE;  end
        2: begin luma = PROFILE_MAX;    chroma = PROFILE_MAX;    end
        3: begin luma = PROFILE_LARGE;  chroma = PROFILE_SINGLE; end
        4: begin luma = PROFILE_WILD;   chroma = PROFILE_WILD;   end
        5: begin luma = PROFILE_FLOOR0; chroma = PROFILE_ONES;   end
        6: begin luma = PROFILE_ONES;   chroma = PROFILE_SINGLE; end
        default: begin luma = PROFILE_DENSE; chroma = PROFILE_ZERO; end
      endcase
      for (int block = 0; block < 24; block++)
        plan[block] = block < 16 ? luma : chroma;
      queue_macroblock(picture, address, 0, plan, 1'b1);
      address++;
    end
    wait_outputs();
    reg_write(ADDR_LAMBDA, 4095);
    for (int unsigned group = 0; group < 2; group++) begin
      for (int block = 0; block < 24; block++)
        plan[block] = group == 0 ? PROFILE_DENSE : PROFILE_MAX;
      queue_macroblock(picture, address, 0, plan, 1'b1);
      address++;
    end
    wait_outputs();
    reg_write(ADDR_LAMBDA, 0);
    for (int unsigned group = 0; group < 2; group++) begin
      for (int block = 0; block < 24; block++)
        plan[block] = PROFILE_HALF;
      queue_macroblock(picture, address, 0, plan, 1'b1);
      address++;
    end
    for (int unsigned group = 0; group < 4; group++) begin
      wait_outputs();
      reg_write(ADDR_LAMBDA, group * 6 + 2);
      for (int block = 0; block < 24; block++)
        plan[block] = PROFILE_BOUNDARY;
      queue_macroblock(picture, address, 0, plan, 1'b1);
      address++;
    end
    wait_outputs();
    if (seen_total_coeff[0] == 0 || seen_total_coeff[16] == 0 || seen_chroma_15 == 0)
      fail("the extreme blocks did not reach TotalCoeff 0, 16 and chroma 15");
    finish_run();
  endtask

  // With the level port stopped, the FIFO takes the beats of two jobs
  // and the ring holds 64 blocks behind them. The first blocks are dense,
  // so that each of those jobs keeps all five of its beats.
  task automatic run_ring();
    picture_t picture;
    profile_t plan[24];
    int unsigned capacity;
    boot(40, 2);
    ready_mode = READY_LOW;
    picture = plain_picture(2, 2, PROFILE_VIDEO);
    foreach (plan[k])
      plan[k] = k < 4 ? PROFILE_DENSE : PROFILE_VIDEO;
    queue_macroblock(picture, 0, 0, plan, 1'b1);
    for (int unsigned address = 1; address < 4; address++)
      queue_macroblock(picture, address, 0, plan, 1'b0);

    stage = "filling the ring";
    repeat (2000)
      @(posedge clk);
    capacity = RING_BLOCKS + FIFO_BEATS / 5;
    if (blocks_in != capacity || source_beat != 0)
      fail($sformatf("%0d blocks and %0d beats taken with the level port stopped, expected %0d blocks",
                     blocks_in, source_beat, capacity));
    ready_mode = READY_HIGH;
    finish_run();
  endtask

  // Large metrics and near ties. Trailing ones of large distortion meet
  // at small lambda, sums carry across 2^23 at large lambda, and floor
  // and floor plus one lie within 3 of a tie at every lambda below 8.
  task automatic run_costs();
    picture_t picture;
    profile_t plan[24];
    int unsigned address = 0;
    int unsigned trail_lambdas[4] = '{0, 0, 1, 2};
    int unsigned carry_lambdas[4] = '{600, 1000, 1500, 1000};
    boot(0, 2);
    pace = 18;
    steady = 1'b1;
    picture = plain_picture(2, 8, PROFILE_VIDEO);
    for (int unsigned group = 0; group < 16; group++) begin
      int unsigned lambda;
      profile_t profile;
      if (group < 8) begin
        lambda = group;
        profile = PROFILE_TIE;
      end else if (group < 12) begin
        lambda = trail_lambdas[group - 8];
        profile = PROFILE_TRAIL;
      end else begin
        lambda = carry_lambdas[group - 12];
        profile = PROFILE_CARRY;
      end
      wait_outputs();
      reg_write(ADDR_LAMBDA, lambda);
      foreach (plan[k])
        plan[k] = profile;
      queue_macroblock(picture, address, 0, plan, 1'b1, lambda);
      address++;
    end
    finish_run();
  endtask

  task automatic run_context();
    picture_t picture;
    int unsigned first;
    int unsigned last;
    real per_block;
    boot(48, 3);
    pace = 18;
    steady = 1'b1;
    picture = plain_picture(3, 3, PROFILE_VIDEO);
    picture.slices = '{0, 4, 7};
    picture.drop_percent = 20;
    picture.mix_percent = 20;
    picture.gap_percent = 15;
    picture.gaps = '{1, 2, 3, 4, 5, 6, 7, 9, 17, 18, 19, 35, 36};
    queue_picture(picture);
    drain();
    start_engine(48, 1);
    picture.width = 1;
    picture.rows = 4;
    picture.slices = '{0, 2};
    queue_picture(picture);
    drain();
    start_engine(30, 5);
    picture.width = 5;
    picture.rows = 2;
    picture.slices = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9};
    queue_picture(picture);
    picture.slices = '{0, 8};
    picture.gaps = '{1, 2};
    picture.gap_percent = 50;
    queue_picture(picture);

    // Offered without pace, the blocks queue at the input, and they leave
    // at the rate of the trellis
    drain();
    start_engine(48, 4);
    pace = 0;
    steady = 1'b0;
    picture = plain_picture(4, 3, PROFILE_VIDEO);
    first = headers.size() + 48;
    queue_picture(picture);
    wait_outputs();
    last = headers.size() - 24;
    per_block = real'(headers[last] - headers[first]) / real'(last - first);
    $display("FIGURE backlog_cycles_per_block %0.3f", per_block);
    if (per_block > 18.0)
      fail($sformatf("%0.3f cycles per block with the input queued, above 18", per_block));

    // Blocks that wait for their turn while the next one arrives. In each
    // group of four, the first comes after an idle stretch, the next two
    // follow at once, and beat 7 of the last is held back by 0 to 11
    // cycles, so that it replaces entry 7 in each of the later cycles of
    // the third block's wait.
    drain();
    start_engine(48, 4);
    dispatch_exact = 1'b1;
    picture = plain_picture(4, 2, PROFILE_VIDEO);
    first = source_queue.size();
    queue_picture(picture);
    for (int unsigned group = 0; group < (source_queue.size() - first) / 4; group++) begin
      source_queue[first + 4 * group].gap = 40 + group % 4;
      source_queue[first + 4 * group + 3].last_gap = group / 4;
    end
    wait_outputs();

    // Beats at random, offered near the rate of the trellis, with and
    // without the pace of 18 cycles
    beat_gap_percent = 55;
    queue_picture(picture);
    wait_outputs();
    pace = 18;
    beat_gap_percent = 50;
    queue_picture(picture);
    wait_outputs();
    dispatch_exact = 1'b0;
    beat_gap_percent = 0;
    pace = 0;
    $display("blocks dispatched after waiting for their turn: %0d", dispatch_waited);
    if (dispatch_waited < 100)
      fail($sformatf("only %0d blocks waited for their turn", dispatch_waited));
    finish_run();
  endtask

  // ============================================================
  // Main
  // ============================================================

  initial begin
    realtime limit;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random_test.start(seed * 4 + 0);
    random_source.start(seed * 4 + 1);
    random_sink.start(seed * 4 + 2);
    random_bus.start(seed * 4 + 3);
    lambda_forced(0);
    limit = 1.0e6;
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: test %s still running after %0.0f ns, at %s", test, limit, stage));
      end
    join_none

    repeat (8) @(posedge clk);
    monitors_on = 1'b1;
    repeat (4) @(posedge clk);
    compute_reset_release();
    fabric_reset_wait();
    repeat (4) @(posedge clk);

    case (test)
      "workload": run_workload();
      "latency":  run_latency();
      "stalls":   run_stalls();
      "resets":   run_resets();
      "lambda":   run_lambda();
      "table":    run_table();
      "bist":     run_bist();
      "extremes": run_extremes();
      "context":  run_context();
      "ring":     run_ring();
      "costs":    run_costs();
      default:    fail($sformatf("unknown test %s", test));
    endcase
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
