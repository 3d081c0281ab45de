// ==============================================================
// contexts_tb.sv
// Throughput, coef_ready and latency at any CONTEXTS
// ==============================================================

`timescale 1ns/1ps

module contexts_tb #(
  parameter int CONTEXTS = 2
);
  import tq_model_pkg::*;
  import tq_stimulus_pkg::*;

  localparam bit [11:0]   ADDR_ID            = 12'h000;
  localparam bit [11:0]   ADDR_CTRL          = 12'h004;
  localparam bit [11:0]   ADDR_STATUS        = 12'h008;
  localparam bit [11:0]   ADDR_LAMBDA        = 12'h00C;
  localparam bit [11:0]   ADDR_PIC_W         = 12'h010;
  localparam bit [11:0]   ADDR_LAMBDA_C      = 12'h018;
  localparam bit [11:0]   ADDR_TABLE         = 12'h400;
  localparam bit [31:0]   TABLE_VALID        = 32'h2;

  localparam int unsigned LAMBDA             = 40;
  localparam int unsigned LAMBDA_C           = 26;
  localparam int unsigned PIC_W              = 3;
  localparam int unsigned PICTURE_ROWS       = 2;
  localparam int unsigned SPACING            = 18;
  localparam int unsigned LATENCY_LIMIT      = 44 + 16 * CONTEXTS;
  localparam int unsigned LATENCY_DOCUMENTED = 17 * CONTEXTS + 39;
  localparam int unsigned LATENCY_SHOWN      = 17 * CONTEXTS + 36;
  localparam int unsigned QUIET_LIMIT        = 3000;
  localparam int unsigned PHASES             = CONTEXTS % 2 == 0 ? CONTEXTS : 2 * CONTEXTS;
  localparam realtime     SKEW               = 1.0;
  localparam time         TIMEOUT            = 2ms;

  // ==============================================================
  // Clocks, resets and the design
  // ==============================================================

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b1;
  logic hresetn = 1'b1;

  always #3.367 clk = ~clk;

  initial begin
    #3.1;
    forever #5.0 hclk = ~hclk;
  end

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

  wigton_tq #(
    .CONTEXTS (CONTEXTS)
  ) dut (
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
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  longint unsigned cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==============================================================
  // Verdict
  // ==============================================================

  tq_random    random    = new(1);
  tq_random    noise     = new(2);
  tq_model     model     = new();
  bit          failed    = 1'b0;
  bit          started   = 1'b0;
  string       phase     = "boot";
  int unsigned errors    = 0;

  function automatic void report_error(string message);
    errors++;
    if (errors <= 5)
      $display("contexts: C=%0d %s: %s", CONTEXTS, phase, message);
  endfunction

  // A hang ends the run at once, and the phases not yet run count as
  // failed.
  function automatic void abort(string message);
    $display("contexts: C=%0d %s: %s", CONTEXTS, phase, message);
    $display("contexts: FAIL");
    $fatal(1, "contexts: run of C=%0d stopped in phase %s", CONTEXTS, phase);
  endfunction

  initial begin
    #TIMEOUT;
    abort($sformatf("time-out after %0t", TIMEOUT));
  end

  // ==============================================================
  // Register access
  // ==============================================================

  task automatic access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                        output bit [31:0] rdata);
    int unsigned waits = 0;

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
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge hclk);
      if (++waits > 200)
        abort($sformatf("no response to the access of %03h", address));
    end
    rdata = ahb_hrdata;
    if (ahb_hresp !== 1'b0)
      abort($sformatf("access to %03h got an ERROR response", address));
  endtask

  task automatic write_register(input bit [11:0] address, input bit [31:0] wdata);
    bit [31:0] unused;
    access(1'b1, address, wdata, unused);
  endtask

  task automatic boot();
    bit [31:0] value;
    access(1'b0, ADDR_ID, 32'd0, value);
    if (value[7:0] != CONTEXTS)
      abort($sformatf("ID reads %08h, so the design was not built with %0d contexts", value, CONTEXTS));

    for (int unsigned word = 0; word < TABLE_WORDS; word++) begin
      write_register(ADDR_TABLE + 12'(4 * word), 32'(standard_token_word(word)));
      model.write_table(word, standard_token_word(word));
    end
    write_register(ADDR_LAMBDA, LAMBDA);
    write_register(ADDR_LAMBDA_C, LAMBDA_C);
    write_register(ADDR_PIC_W, PIC_W);
    write_register(ADDR_CTRL, 32'h1);

    access(1'b0, ADDR_STATUS, 32'd0, value);
    if ((value & TABLE_VALID) == 0)
      abort($sformatf("STATUS reads %08h after the table load", value));
  endtask

  // ==============================================================
  // Block stream
  // ==============================================================

  // Whole macroblocks in order over pictures of PIC_W by PICTURE_ROWS,
  // so that every nC rule is met. Phases continue the same stream.
  int unsigned stream_place   = 0;
  int unsigned stream_address = 0;

  function automatic block_header_t next_header();
    block_header_t header;
    header.kind            = stream_place < 16 ? 0 : stream_place < 20 ? 1 : 2;
    header.index           = stream_place < 16 ? stream_place : stream_place % 4;
    header.picture_start   = stream_address == 0 && stream_place == 0;
    header.slice_start     = header.picture_start;
    header.left_available  = stream_address % PIC_W != 0;
    header.upper_available = stream_address >= PIC_W;
    if (++stream_place == 24) begin
      stream_place = 0;
      stream_address = (stream_address + 1) % (PIC_W * PICTURE_ROWS);
    end
    return header;
  endfunction

  function automatic profile_t block_profile();
    profile_t others[7] = '{PROFILE_ZERO, PROFILE_DENSE, PROFILE_NEAR, PROFILE_LARGE, PROFILE_ONES,
                            PROFILE_WILD, PROFILE_BOUNDARY};
    return random.chance(25) ? others[random.below(7)] : PROFILE_VIDEO;
  endfunction

  // ==============================================================
  // Coefficient source
  // ==============================================================

  // Beat b is offered gaps[b] idle cycles after the beat before it is
  // accepted (beat 0 after beat 7 of the block before). A paced block
  // also offers no beat earlier than SPACING cycles after the same beat
  // of the block before was accepted.
  typedef struct {
    bit [71:0]   beats[8];
    int unsigned gaps[8];
    bit          paced;
    int unsigned pattern;
    int unsigned shape;
    int unsigned member;
    int          residue;
  } item_t;

  typedef struct {
    int unsigned     serial;
    int unsigned     count;
    longint unsigned last_in;
    int unsigned     pattern;
    int unsigned     shape;
    int unsigned     member;
  } block_t;

  item_t           source_queue[$];
  item_t           item;
  bit              source_busy     = 1'b0;
  int unsigned     source_beat     = 0;
  longint unsigned last_accept     = 0;
  longint unsigned beat_accept[8];
  longint unsigned previous_accept[8];
  bit              previous_valid  = 1'b0;
  bit              ready_rule      = 1'b0;
  int unsigned     held            = 0;
  int unsigned     blocks_in       = 0;
  int unsigned     blocks_queued   = 0;

  block_t          blocks[$];
  bit [63:0]       expected[$];

  function automatic void queue_block(int unsigned gaps[8], bit paced, int unsigned pattern,
                                      int unsigned shape = 0, int unsigned member = 0, int residue = -1);
    item_t entry;
    make_block(random, next_header(), block_profile(), entry.beats);
    entry.gaps    = gaps;
    entry.paced   = paced;
    entry.pattern = pattern;
    entry.shape   = shape;
    entry.member  = member;
    entry.residue = residue;
    source_queue.push_back(entry);
    blocks_queued++;
  endfunction

  function automatic longint unsigned due_cycle();
    longint unsigned due = last_accept + 1 + item.gaps[source_beat];
    if (item.paced && previous_valid && previous_accept[source_beat] + SPACING > due)
      due = previous_accept[source_beat] + SPACING;

    // Beat 0 of a block with a residue waits until beat 7, sent straight
    // after it, falls in a cycle of that residue modulo PHASES.
    if (source_beat == 0 && item.residue >= 0)
      while ((due + 7) % PHASES != item.residue)
        due++;
    return due;
  endfunction

  // The model runs when the last beat is accepted, since the registers
  // do not change during traffic and blocks leave in input order.
  function automatic void take_block(longint unsigned accepted_cycle);
    block_t block;
    int unsigned queued = expected.size();
    model.run_block(item.beats, LAMBDA, LAMBDA_C, PIC_W, expected);
    block.serial  = blocks_in++;
    block.count   = expected.size() - queued;
    block.last_in = accepted_cycle;
    block.pattern = item.pattern;
    block.shape   = item.shape;
    block.member  = item.member;
    blocks.push_back(block);
  endfunction

  function automatic void note_held();
    held++;
    if (held <= 4)
      $display("contexts: C=%0d %s: coef_ready 0 at beat %0d of block %0d, %0d cycles after beat 7 of the block before",
               CONTEXTS, phase, source_beat, blocks_in, previous_valid ? cycle - previous_accept[7] : 0);
  endfunction

  always @(posedge clk) begin
    bit accepted;
    accepted = coef_valid && coef_ready === 1'b1;
    if (coef_valid && coef_ready !== 1'b1 && ready_rule)
      note_held();

    if (accepted) begin
      beat_accept[source_beat] = cycle;
      last_accept = cycle;
      source_beat++;
      if (source_beat == 8) begin
        take_block(cycle);
        previous_accept = beat_accept;
        previous_valid = 1'b1;
        source_busy = 1'b0;
      end
    end

    if (!source_busy && source_queue.size() != 0) begin
      item = source_queue.pop_front();
      source_busy = 1'b1;
      source_beat = 0;
    end

    // An offered beat stays until it is taken. Data is random while
    // coef_valid is 0.
    if (!coef_valid || accepted) begin
      if (source_busy && cycle + 1 >= due_cycle()) begin
        coef_valid <= #(SKEW) 1'b1;
        coef_data  <= #(SKEW) item.beats[source_beat];
      end else begin
        coef_valid <= #(SKEW) 1'b0;
        coef_data  <= #(SKEW) {noise.next(), noise.next(), noise.next()};
      end
    end
  end

  // ==============================================================
  // Level sink and scoreboard
  // ==============================================================

  longint unsigned header_cycles[$];
  longint unsigned header_inputs[$];
  int unsigned     header_serials[$];
  int unsigned     header_shapes[$];
  int unsigned     header_members[$];
  longint unsigned last_header = 0;
  longint unsigned header_before = 0;
  int unsigned     last_queued = 0;
  int unsigned     out_beat = 0;
  int unsigned     latency_count[5][int unsigned];
  int unsigned     latency_worst[5];
  int unsigned     late = 0;
  int unsigned     quiet = 0;
  string           pattern_names[5] = '{"", "a", "b", "c", "d"};

  function automatic void take_beat(bit [63:0] beat);
    bit [63:0]       wanted;
    longint unsigned latency;
    if (blocks.size() == 0) begin
      report_error($sformatf("level beat %016h with no block outstanding", beat));
      return;
    end
    wanted = expected.pop_front();
    if (beat !== wanted)
      report_error($sformatf("block %0d %s is %016h, expected %016h", blocks[0].serial,
                             out_beat == 0 ? "header beat" : $sformatf("level beat %0d", out_beat), beat, wanted));
    if (out_beat == 0) begin
      header_cycles.push_back(cycle);
      header_inputs.push_back(blocks[0].last_in);
      header_serials.push_back(blocks[0].serial);
      header_shapes.push_back(blocks[0].shape);
      header_members.push_back(blocks[0].member);
      last_header = cycle;
      if (source_busy || source_queue.size() != 0)
        last_queued = header_cycles.size() - 1;
    end
    out_beat++;

    if (out_beat == blocks[0].count) begin
      latency = cycle - blocks[0].last_in;
      if (blocks[0].count == 5 && blocks[0].pattern != 0) begin
        latency_count[blocks[0].pattern][int'(latency)]++;
        if (latency > latency_worst[blocks[0].pattern])
          latency_worst[blocks[0].pattern] = latency;
        if (latency > LATENCY_LIMIT && ++late <= 4)
          $display("contexts: C=%0d %s: block %0d of pattern %s took %0d cycles, above the limit of %0d", CONTEXTS,
                   phase, blocks[0].serial, pattern_names[blocks[0].pattern], latency, LATENCY_LIMIT);
      end
      void'(blocks.pop_front());
      out_beat = 0;
    end
  endfunction

  always @(posedge clk) begin
    if (started) begin
      if ($isunknown(lvl_valid) || $isunknown(coef_ready))
        report_error("lvl_valid or coef_ready is unknown");
      if (lvl_valid === 1'b1)
        take_beat(lvl_data);

      if (blocks.size() == 0 || lvl_valid === 1'b1)
        quiet = 0;
      else if (++quiet > QUIET_LIMIT)
        abort($sformatf("block %0d never came out, no level beat for %0d cycles", blocks[0].serial, QUIET_LIMIT));
    end
  end

  // ==============================================================
  // Phases
  // ==============================================================

  task automatic start_phase(string name);
    phase          = name;
    errors         = 0;
    held           = 0;
    late           = 0;
    previous_valid = 1'b0;
    last_accept    = cycle;
    last_queued    = 0;
    header_before  = last_header;
    header_cycles.delete();
    header_inputs.delete();
    header_serials.delete();
    header_shapes.delete();
    header_members.delete();
  endtask

  task automatic finish_phase(int unsigned limit);
    longint unsigned start = cycle;
    while (source_busy || source_queue.size() != 0 || blocks.size() != 0) begin
      @(posedge clk);
      if (cycle - start > limit)
        abort($sformatf("%0d blocks not sent and %0d not out after %0d cycles", source_queue.size(),
                        blocks.size(), limit));
    end
    repeat (4) @(posedge clk);
  endtask

  function automatic string verdict(bit pass);
    if (!pass)
      failed = 1'b1;
    return pass ? "PASS" : "FAIL";
  endfunction

  function automatic string checked(int unsigned count);
    return errors == 0 ? $sformatf("%0d blocks checked", count) : $sformatf("%0d wrong beats", errors);
  endfunction

  function automatic real per_block(int unsigned first, int unsigned last);
    return real'(header_cycles[last] - header_cycles[first]) / real'(last - first);
  endfunction

  // Blocks offered back to back queue in the ring, so the headers leave
  // at the dispatch rate. The rate is taken from block FIRST to the last
  // header that leaves while the source still has a block to offer,
  // because the blocks after it are dispatched with the port idle.
  task automatic run_queued();
    localparam int unsigned BLOCKS = 300;
    localparam int unsigned FIRST  = 50;
    int unsigned none[8] = '{default: 0};
    real         rate;
    start_phase("queued");
    for (int unsigned block = 0; block < BLOCKS; block++)
      queue_block(none, 1'b0, 0);
    finish_phase(BLOCKS * 40 + 2000);
    rate = 0.0;
    if (last_queued < FIRST + 100)
      report_error($sformatf("only blocks %0d to %0d left while the input was queued", FIRST, last_queued));
    else
      rate = per_block(FIRST, last_queued);
    $display("contexts: C=%0d queued %0.3f cycles/block over blocks %0d to %0d, %s %s", CONTEXTS, rate, FIRST,
             last_queued, checked(BLOCKS), verdict(rate <= real'(SPACING) && errors == 0));
  endtask

  // Random gaps that the pacing rule bounds. Bunched blocks offer every
  // beat as soon as the rule allows, so beats follow the block before
  // straight after its beat 7.
  function automatic void random_gaps(output int unsigned gaps[8]);
    int unsigned style = random.below(4);
    foreach (gaps[beat]) begin
      case (style)
        0:       gaps[beat] = 0;
        1:       gaps[beat] = random.chance(30) ? random.range(1, 3) : 0;
        2:       gaps[beat] = random.chance(30) ? random.range(1, 9) : 0;
        default: gaps[beat] = beat == 0 ? random.range(0, 30) : random.chance(20) ? random.range(1, 4) : 0;
      endcase
    end
  endfunction

  // Beats 0 to 6 follow beat 7 of the block before at once, and beat 7
  // comes 18 cycles after its own beat 7.
  task automatic run_ready();
    localparam int unsigned FIXED  = 60;
    localparam int unsigned RANDOM = 120;
    localparam int unsigned FIRST  = 10;
    int unsigned fixed[8] = '{0, 0, 0, 0, 0, 0, 0, 10};
    int unsigned gaps[8];
    real         rate;
    start_phase("ready");
    ready_rule = 1'b1;
    for (int unsigned block = 0; block < FIXED; block++)
      queue_block(fixed, 1'b1, 0);
    for (int unsigned block = 0; block < RANDOM; block++) begin
      random_gaps(gaps);
      queue_block(gaps, 1'b1, 0);
    end
    finish_phase((FIXED + RANDOM) * 60 + 2000);
    ready_rule = 1'b0;
    rate = per_block(FIRST, FIXED - 1);
    $display("contexts: C=%0d ready %0.3f cycles/block, %0d cycles with a beat held off, %s %s", CONTEXTS, rate, held,
             checked(FIXED + RANDOM), verdict(rate <= real'(SPACING) && held == 0 && errors == 0));
  endtask

  // Patterns a to c are one block every 18 cycles; pattern d is random
  // within the pacing rule.
  task automatic run_latency();
    localparam int unsigned FIXED  = 50;
    localparam int unsigned RANDOM = 80;
    int unsigned patterns[3][8] = '{'{10, 0, 0, 0, 0, 0, 0, 0},
                                    '{4, 0, 0, 0, 0, 0, 3, 3},
                                    '{7, 0, 0, 0, 0, 0, 0, 3}};
    int unsigned gaps[8];
    int unsigned worst = 0;
    int unsigned timed = 0;
    int unsigned counts[int unsigned];
    string       spread;
    start_phase("latency");
    ready_rule = 1'b1;
    for (int unsigned pattern = 0; pattern < 3; pattern++)
      for (int unsigned block = 0; block < FIXED; block++)
        queue_block(patterns[pattern], 1'b1, pattern + 1);
    for (int unsigned block = 0; block < RANDOM; block++) begin
      random_gaps(gaps);
      queue_block(gaps, 1'b1, 4);
    end
    finish_phase((3 * FIXED + RANDOM) * 60 + 2000);
    ready_rule = 1'b0;

    for (int unsigned pattern = 1; pattern <= 4; pattern++) begin
      int unsigned count = 0;
      spread = "";
      counts = latency_count[pattern];
      foreach (counts[latency]) begin
        count += counts[latency];
        if (latency > LATENCY_SHOWN)
          spread = {spread, $sformatf(" %0d:%0d", latency, counts[latency])};
      end
      timed += count;
      if (latency_worst[pattern] > worst)
        worst = latency_worst[pattern];
      $display("contexts: C=%0d latency pattern %s, %0d blocks with levels, max %0d, above %0d:%s", CONTEXTS,
               pattern_names[pattern], count, latency_worst[pattern], LATENCY_SHOWN, spread == "" ? " none" : spread);
      if (count == 0)
        report_error($sformatf("pattern %s timed no block with levels", pattern_names[pattern]));
    end
    $display("contexts: C=%0d latency %0d cycles max, %0d allowed, %0d documented (%s), %0d cycles with a beat held off, %s %s",
             CONTEXTS, worst, LATENCY_LIMIT, LATENCY_DOCUMENTED,
             worst > LATENCY_DOCUMENTED ? "above" : worst == LATENCY_DOCUMENTED ? "equal" : "below", held,
             checked(3 * FIXED + RANDOM), verdict(worst <= LATENCY_LIMIT && held == 0 && errors == 0));
  endtask

  // ==============================================================
  // Dispatch spacing
  // ==============================================================

  // Word 7 of a waiting block is loaded from cycle 17 - 2C or 13 - 2C
  // after the dispatch before, so the stretches that move within D are
  // sent both with 6 idle cycles and with 2 fewer for each context
  // above 2.
  localparam int unsigned SCALED_IDLE = 10 - 2 * CONTEXTS;
  localparam int unsigned SHAPES      = SCALED_IDLE == 6 ? 19 : 25;

  int unsigned     fast_latency  = 0;
  bit              fast_measured = 1'b0;
  int unsigned     shape_gaps[SHAPES][8];
  string           shape_names[SHAPES];
  string           member_names[4] = '{"A", "B", "C", "D"};

  // Blocks A, B and C are sent back to back, and D follows with idle
  // cycles of its own: 0 to 12 before beat 7, a stretch before beat 6,
  // 5 or 4, or 1 to 3 before beat 0 and a stretch before beat 7. Names
  // give the cycle of D's beat 7 counted from A's, which is +30 with 6
  // idle cycles.
  function automatic void make_shapes();
    int unsigned shape = 0;
    int unsigned arrival;
    int unsigned stretches[2] = '{6, SCALED_IDLE};
    for (int unsigned idle = 0; idle <= 12; idle++)
      shape_gaps[shape++] = '{0, 0, 0, 0, 0, 0, 0, idle};
    foreach (stretches[index]) begin
      if (index == 0 || stretches[index] != stretches[0]) begin
        for (int unsigned beat = 6; beat >= 4; beat--) begin
          shape_gaps[shape] = '{default: 0};
          shape_gaps[shape][beat] = stretches[index];
          shape++;
        end
        for (int unsigned delay = 1; delay <= 3; delay++)
          shape_gaps[shape++] = '{delay, 0, 0, 0, 0, 0, 0, stretches[index]};
      end
    end
    if (shape != SHAPES)
      abort($sformatf("%0d shapes made for %0d places", shape, SHAPES));

    // Names
    foreach (shape_gaps[index]) begin
      arrival = 24;
      shape_names[index] = "";
      foreach (shape_gaps[index][beat]) begin
        arrival += shape_gaps[index][beat];
        if (shape_gaps[index][beat] != 0)
          shape_names[index] = {shape_names[index], shape_names[index] == "" ? "" : ", ",
                                $sformatf("%0d idle before beat %0d", shape_gaps[index][beat], beat)};
      end
      shape_names[index] = $sformatf("D %s, its beat 7 at +%0d", shape_names[index] == "" ? "back to back" :
                                     shape_names[index], arrival);
    end
  endfunction

  function automatic int unsigned offered_gap(int unsigned percent);
    int unsigned gap = 0;
    while (!random.chance(percent))
      gap++;
    return gap;
  endfunction

  // Every header must leave at the later of the header before plus
  // SPACING and beat 7 plus the fast latency. A block whose first term
  // is the later or equal one waited for its turn with beat 7 in. The
  // fast latency is measured on the first block of the waiting phase,
  // which follows a drained pipeline and an idle stretch.
  function automatic void judge_spacing(int unsigned count);
    int unsigned     waited      = 0;
    int unsigned     waited_late = 0;
    int unsigned     fast        = 0;
    int unsigned     fast_off    = 0;
    int unsigned     early       = 0;
    int unsigned     shown       = 0;
    int unsigned     first_late  = 0;
    longint unsigned case_input  = 0;
    longint unsigned case_header = 0;
    longint unsigned previous;
    longint unsigned paced;
    longint unsigned earliest;
    longint unsigned wanted;
    string           place;
    string           timing;

    if (header_cycles.size() == 0) begin
      report_error("no header left, so the spacing was not checked");
    end else if (!fast_measured) begin
      fast_latency  = header_cycles[0] - header_inputs[0];
      fast_measured = 1'b1;
    end

    // Headers against the rule
    foreach (header_cycles[index]) begin
      previous = index == 0 ? header_before : header_cycles[index - 1];
      paced    = previous + SPACING;
      earliest = header_inputs[index] + fast_latency;
      wanted   = earliest > paced ? earliest : paced;
      if (header_shapes[index] != 0 && header_members[index] == 0) begin
        case_input  = header_inputs[index];
        case_header = header_cycles[index];
      end

      if (earliest <= paced) begin
        waited++;
        if (header_cycles[index] > wanted && waited_late++ == 0)
          first_late = header_serials[index];
      end else begin
        fast++;
        if (header_cycles[index] != wanted)
          fast_off++;
      end
      if (header_cycles[index] < wanted)
        early++;

      // First blocks off the rule
      if (header_cycles[index] != wanted && ++shown <= 4) begin
        if (header_shapes[index] == 0)
          place = $sformatf("beat 7 at cycle %0d, header at cycle %0d", header_inputs[index], header_cycles[index]);
        else
          place = $sformatf("%s of '%s', beat 7 at +%0d, header at +%0d from A's (cycle %0d)",
                            member_names[header_members[index]], shape_names[header_shapes[index] - 1],
                            header_inputs[index] - case_input, header_cycles[index] - case_header,
                            header_cycles[index]);
        if (earliest <= paced)
          timing = $sformatf("%0d cycles after the header before, expected %0d", header_cycles[index] - previous,
                             wanted - previous);
        else
          timing = $sformatf("%0d cycles after its beat 7, expected %0d", header_cycles[index] - header_inputs[index],
                             fast_latency);
        $display("contexts: C=%0d %s: block %0d, %s, %s", CONTEXTS, phase, header_serials[index], place, timing);
      end
    end

    // Verdict
    if (waited == 0)
      report_error("no block waited for its turn");
    $display("contexts: C=%0d %s %0d blocks waited, %0d dispatched late%s, %0d fast (header %0d cycles after beat 7), %0d of them off, %0d early, %s %s",
             CONTEXTS, phase, waited, waited_late, waited_late == 0 ? "" : $sformatf(" (first at block %0d)", first_late),
             fast, fast_latency, fast_off, early, checked(count),
             verdict(waited_late == 0 && fast_off == 0 && early == 0 && errors == 0));
  endfunction

  // Every shape is sent with beat 7 of A in each cycle phase modulo
  // PHASES relative to the sequence number of A, which sets its context
  // and bank against the step and read parity, and with A of either
  // sequence parity. A lone block before A sets the parity.
  task automatic run_waiting();
    localparam int unsigned IDLE = 60;
    int unsigned none[8] = '{default: 0};
    int unsigned gaps[8];
    int unsigned count = 0;
    make_shapes();
    start_phase("waiting");
    for (int unsigned shape = 0; shape < SHAPES; shape++)
      for (int unsigned offset = 0; offset < PHASES; offset++)
        for (int unsigned parity = 0; parity < 2; parity++) begin
          if (blocks_queued % 2 != parity) begin
            gaps = none;
            gaps[0] = IDLE;
            queue_block(gaps, 1'b0, 0);
            count++;
          end
          for (int unsigned member = 0; member < 4; member++) begin
            gaps = member == 3 ? shape_gaps[shape] : none;
            if (member == 0) begin
              gaps[0] = IDLE;
              queue_block(gaps, 1'b0, 0, shape + 1, member, int'((blocks_queued + offset) % PHASES));
            end else begin
              queue_block(gaps, 1'b0, 0, shape + 1, member);
            end
            count++;
          end
        end
    finish_phase(count * (IDLE + 40) + 2000);
    judge_spacing(count);
  endtask

  // Bursts offer each beat in a random 50 to 60% of cycles, which is
  // faster than one block every SPACING cycles, so blocks queue. The
  // idle stretches between bursts let the queue drain fully or in part.
  task automatic run_bursts();
    localparam int unsigned BLOCKS = 1200;
    int unsigned gaps[8];
    int unsigned count = 0;
    int unsigned idle  = 0;
    int unsigned length;
    int unsigned percent;
    start_phase("bursts");
    while (count < BLOCKS) begin
      length  = random.range(10, 120);
      percent = random.range(50, 60);
      for (int unsigned block = 0; block < length && count < BLOCKS; block++) begin
        foreach (gaps[beat])
          gaps[beat] = offered_gap(percent);
        if (block == 0)
          gaps[0] += random.range(0, 600);
        foreach (gaps[beat])
          idle += gaps[beat];
        queue_block(gaps, 1'b0, 0);
        count++;
      end
    end
    finish_phase(BLOCKS * 40 + idle + 2000);
    judge_spacing(BLOCKS);
  endtask

  // ==============================================================
  // Sequence
  // ==============================================================

  // Both resets fall at 1 ns, so that every register sees the edge of
  // its reset whatever its clock gate does.
  initial begin
    #1;
    rst_n   = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(posedge clk);
    @(posedge hclk);
    hresetn <= #(SKEW) 1'b1;
    @(posedge clk);
    rst_n <= #(SKEW) 1'b1;
    repeat (4) @(posedge clk);
    started = 1'b1;

    boot();
    run_queued();
    run_ready();
    run_latency();
    run_waiting();
    run_bursts();

    if (failed) begin
      $display("contexts: FAIL");
      $fatal(1, "contexts: C=%0d failed", CONTEXTS);
    end
    $display("contexts: PASS");
    $finish;
  end

endmodule
