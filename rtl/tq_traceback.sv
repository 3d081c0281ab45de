// ==============================================================
// tq_traceback.sv
// Survivor banks and level recovery
// ==============================================================

module tq_traceback #(
  parameter int CONTEXTS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic                  write_valid,
  input  tq_pkg::step_info_t    write_info,
  input  logic [31:0]           survivor,

  input  logic                  term_start,
  input  logic [3:0]            term_tag,
  input  logic [11:0]           term_lambda,

  input  logic                  res_valid,
  input  logic [3:0]            res_tag,
  input  logic [3:0]            res_state,
  input  logic [4:0]            res_total_coeff,
  input  logic [3:0]            res_total_zeros,
  input  logic [4:0]            res_nc,
  input  logic [23:0]           res_cost,

  output logic                  tb_read,
  output logic                  tb_read_urgent,
  output logic                  tb_read_bank,
  output logic [7:0]            tb_read_addr,
  input  logic                  tb_read_grant,
  input  logic [1:0][63:0]      bank_rdata,
  output logic                  tb_release,

  output logic [1:0]            surv_men,
  output logic [1:0]            surv_wen,
  output logic [1:0]            surv_ren,
  output logic [1:0][7:0]       surv_addr,
  output logic [31:0]           surv_din,
  input  logic [1:0][31:0]      surv_rdata,

  output logic                  head_valid,
  output tq_pkg::block_head_t   head,
  output logic                  level_valid,
  output logic [15:0]           level,
  input  logic                  beat_taken
);

  import tq_pkg::*;

  localparam int START_DELAY = TERMINAL_LATENCY - BRANCH_LATENCY - 2;
  localparam int PREFETCH_W  = $clog2(PREFETCH_WORDS + 1);
  localparam int POINTER_W   = $clog2(PREFETCH_WORDS);
  localparam int CREDIT_W    = $clog2(OUTPUT_DEPTH + 1);

  // ==============================================================
  // Block records by tag
  // ==============================================================

  typedef struct packed {
    logic [3:0]        state;
    logic [4:0]        total_coeff;
    logic [3:0]        total_zeros;
    logic [4:0]        nc;
    logic [COST_W-1:0] cost;
  } result_t;

  logic [11:0] stored_lambda [TAGS];
  result_t     stored_result [TAGS];

  for (genvar t = 0; t < TAGS; t++) begin : g_tag
    logic lambda_clk;
    logic result_clk;

    tq_clock_gate u_lambda_gate (
      .clk         (clk),
      .enable      (term_start && term_tag == 4'(t)),
      .test_enable (test_enable),
      .gated_clk   (lambda_clk)
    );

    tq_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (res_valid && res_tag == 4'(t)),
      .test_enable (test_enable),
      .gated_clk   (result_clk)
    );

    logic [11:0] lambda;
    result_t     result;

    always_ff @(posedge lambda_clk) begin
      lambda <= term_lambda;
    end

    always_ff @(posedge result_clk) begin
      result <= '{state: res_state, total_coeff: res_total_coeff, total_zeros: res_total_zeros,
                  nc: res_nc, cost: res_cost};
    end

    assign stored_lambda[t] = lambda;
    assign stored_result[t] = result;
  end

  // ==============================================================
  // Scan bookkeeping
  // ==============================================================

  // A job may start START_DELAY cycles after its block's scan, so that
  // its best state arrives in the cycle its first survivor word is read
  // out. Scans are further apart than that, so one countdown serves.
  logic [SEQ_W-1:0] scan_seq;
  logic [4:0]       countdown;
  logic [4:0]       ready_jobs;
  logic             job_due;
  logic             job_start;

  assign job_due = countdown == 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      countdown <= '0;
    else if (term_start)
      countdown <= 5'(START_DELAY);
    else if (countdown != '0)
      countdown <= countdown - 1'b1;
  end

  // ==============================================================
  // Coefficient prefetch
  // ==============================================================

  // Words are read in block and word order into a buffer ahead of the
  // job. A read becomes urgent, and goes before the input's writes, on
  // the last two cycles that still deliver its word in time. The first
  // three words of the next job are urgent from six cycles before the
  // job is due, which leaves each of them two cycles, and while a job
  // waits, so that a late job cannot make the next one late.
  logic [SEQ_W-1:0]      fetch_seq;
  logic [2:0]            fetch_word;
  logic [PREFETCH_W-1:0] buffered;
  logic                  feeding;
  logic [3:0]            feed_count;
  logic [SEQ_W-1:0]      feed_seq;
  logic [3:0]            feed_tag;
  logic [11:0]           feed_lambda;
  logic [SEQ_W-1:0]      job_seq;
  logic                  pop;
  logic                  feed_urgent;
  logic                  start_urgent;

  assign feed_urgent    = feeding && fetch_seq == feed_seq && 5'(feed_count) + 5'd5 >= {1'b0, fetch_word, 1'b0};
  assign start_urgent   = fetch_seq == job_seq && fetch_word < 3'd3 &&
                          (ready_jobs != '0 || (countdown != '0 && countdown <= 5'd7));
  assign tb_read        = fetch_seq != scan_seq && buffered < PREFETCH_W'(PREFETCH_WORDS);
  assign tb_read_urgent = feed_urgent || start_urgent;
  assign tb_read_bank   = fetch_seq[0];
  assign tb_read_addr   = {fetch_seq[5:1], fetch_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_word <= '0;
      buffered   <= '0;
    end else begin
      if (tb_read_grant)
        fetch_word <= fetch_word + 1'b1;
      buffered <= buffered + PREFETCH_W'(tb_read_grant) - PREFETCH_W'(pop);
    end
  end

  logic [2:0] fetch_valid;
  logic [2:0] fetch_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= '0;
      fetch_bank  <= '0;
    end else begin
      fetch_valid <= {fetch_valid[1:0], tb_read_grant};
      fetch_bank  <= {fetch_bank[1:0], tb_read_bank};
    end
  end

  // Word buffer. The header bits of words 0 and 1 are taken as they
  // arrive: the next block's word 0 can only follow once this job has
  // passed its header beat.
  logic [FIELD_W*2-1:0]  buffer_word [PREFETCH_WORDS];
  logic [POINTER_W-1:0]  buffer_head;
  logic [POINTER_W-1:0]  buffer_tail;
  logic [PREFETCH_W-1:0] stored;
  logic                  push;
  logic [2:0]            push_word;
  logic [FIELD_W*2-1:0]  head_word;
  logic [63:0]           arriving;

  assign push      = fetch_valid[2];
  assign head_word = buffer_word[buffer_head];
  assign arriving  = bank_rdata[fetch_bank[2]];

  for (genvar e = 0; e < PREFETCH_WORDS; e++) begin : g_buffer
    logic entry_clk;

    tq_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && buffer_tail == POINTER_W'(e)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [FIELD_W*2-1:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= arriving[FIELD_W*2-1:0];
    end

    assign buffer_word[e] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      stored      <= '0;
      push_word   <= '0;
    end else begin
      if (push) begin
        buffer_tail <= (buffer_tail == POINTER_W'(PREFETCH_WORDS - 1)) ? '0 : buffer_tail + 1'b1;
        push_word   <= push_word + 1'b1;
      end
      if (pop)
        buffer_head <= (buffer_head == POINTER_W'(PREFETCH_WORDS - 1)) ? '0 : buffer_head + 1'b1;
      stored <= stored + PREFETCH_W'(push) - PREFETCH_W'(pop);
    end
  end

  logic [1:0] header_kind;
  logic [3:0] header_index;
  logic       header_picture;
  logic       header_slice;

  // Block number of the reads and header bits. The number steps only
  // while word 7 is due, and the header comes with words 0 and 1.
  logic prefetch_clk;

  tq_clock_gate u_prefetch_gate (
    .clk         (clk),
    .enable      (fetch_word == 3'd7 || (push && push_word <= 3'd1)),
    .test_enable (test_enable),
    .gated_clk   (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_seq      <= '0;
      header_kind    <= '0;
      header_index   <= '0;
      header_picture <= 1'b0;
      header_slice   <= 1'b0;
    end else begin
      if (tb_read_grant && fetch_word == 3'd7)
        fetch_seq <= fetch_seq + 1'b1;
      if (push && push_word == 3'd0) begin
        header_kind  <= arriving[59:58];
        header_index <= arriving[63:60];
      end
      if (push && push_word == 3'd1) begin
        header_picture <= arriving[58];
        header_slice   <= arriving[59];
      end
    end
  end

  // ==============================================================
  // Job start and credits
  // ==============================================================

  // A job reserves a whole block of beats in the output FIFO, so that it
  // never stops once started. A block with TotalCoeff 0 returns four. It
  // starts with word 0 stored and words 1 and 2 on their way, the latest
  // that still meets their use.
  logic [CREDIT_W-1:0] credits;
  logic                give_back;
  logic [3:0]          job_issued;

  assign job_issued = (fetch_seq == job_seq) ? {1'b0, fetch_word} : 4'd8;
  assign job_start  = !feeding && (ready_jobs != '0 || job_due) && credits >= CREDIT_W'(5) &&
                      stored != '0 && job_issued >= 4'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      credits <= CREDIT_W'(OUTPUT_DEPTH);
    else
      credits <= credits - (job_start ? CREDIT_W'(5) : '0) + (give_back ? CREDIT_W'(4) : '0)
                         + CREDIT_W'(beat_taken);
  end

  // Sequence numbers, and the tag and lambda of the job being fed. A job
  // starts only when one is due or waiting, so the gate needs no more.
  logic sequence_clk;

  tq_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (term_start || job_due || ready_jobs != '0),
    .test_enable (test_enable),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_seq    <= '0;
      ready_jobs  <= '0;
      job_seq     <= '0;
      feed_seq    <= '0;
      feed_tag    <= '0;
      feed_lambda <= '0;
    end else begin
      if (term_start)
        scan_seq <= scan_seq + 1'b1;
      ready_jobs <= ready_jobs + 5'(job_due) - 5'(job_start);
      if (job_start) begin
        job_seq     <= job_seq + 1'b1;
        feed_seq    <= job_seq;
        feed_tag    <= job_seq[3:0];
        feed_lambda <= stored_lambda[job_seq[3:0]];
      end
    end
  end

  // ==============================================================
  // Coefficient feed
  // ==============================================================

  // Position p of the block enters the second branch-cost unit in cycle
  // J + 2 + p, where J is the job start, and its rank leaves it in cycle
  // V + p, with V = J + BRANCH_LATENCY + 2.
  assign pop = feeding && feed_count[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feeding    <= 1'b0;
      feed_count <= '0;
    end else begin
      if (job_start) begin
        feeding    <= 1'b1;
        feed_count <= '0;
      end else if (feeding) begin
        feed_count <= feed_count + 1'b1;
        if (feed_count == 4'd15)
          feeding <= 1'b0;
      end
    end
  end

  logic               choice_clk;
  logic               choice_valid;
  logic               choice_fresh;
  tq_pkg::coef_t      choice_coef;
  step_info_t         choice_info;
  logic [11:0]        choice_lambda;
  logic [FIELD_W-1:0] feed_field;
  logic               feed_empty;
  logic               feed_first;
  logic [5:0]         level_span;
  logic               feed_fresh;

  assign feed_field = feed_count[0] ? head_word[57:29] : head_word[28:0];
  assign feed_empty = feed_count == 4'd0 && chroma_kind(header_kind);
  assign feed_first = feeding && feed_count == 4'd0;

  // Every position after the last level of the path is a zero of the
  // path, whose rank, floor and sideband are never used. Once the header
  // beat holds the block's TotalCoeff and total_zeros, such positions are
  // neither loaded here nor passed to the second branch-cost unit. A
  // chroma block's empty lane is the one position that total_zeros does
  // not count.
  assign level_span = 6'(head.total_coeff) + 6'(head.total_zeros) + 6'(chroma_kind(head.kind));
  assign feed_fresh = feed_count <= 4'(BRANCH_LATENCY + 1) || 6'(feed_count) < level_span;

  tq_clock_gate u_choice_gate (
    .clk         (clk),
    .enable      (feeding && feed_fresh),
    .test_enable (test_enable),
    .gated_clk   (choice_clk)
  );

  always_ff @(posedge choice_clk) begin
    choice_coef <= coef_field(feed_field, feed_empty);
    choice_info <= {2'd0, 3'd0, feed_count == 4'd0, feed_count, feed_tag};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
      choice_fresh <= 1'b0;
    end else begin
      choice_valid <= feeding;
      choice_fresh <= feeding && feed_fresh;
    end
  end

  // The lambda and the survivor tag of the job hold while it is fed
  logic read_start;
  logic start_clk;

  assign read_start = feeding && feed_count == 4'(BRANCH_LATENCY - 3);

  tq_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (feed_first || read_start),
    .test_enable (test_enable),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    choice_lambda <= feed_lambda;
  end

  // Valid of the positions at the unit's output, whether or not they
  // were left out
  logic [BRANCH_LATENCY-1:0] valid_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_delay <= '0;
    else
      valid_delay <= {valid_delay[BRANCH_LATENCY-2:0], choice_valid};
  end

  logic                   ranked_valid;
  logic                   ranked_fresh;
  branch_t [BRANCHES-1:0] ranked_branch;
  step_info_t             ranked_info;
  logic                   ranked_empty;

  assign ranked_valid = valid_delay[BRANCH_LATENCY-1];

  // The signed levels of floor and floor plus one follow the coefficient
  // through as many stages as its ranks, and are formed in the last
  logic [BRANCH_LATENCY-2:0][FLOOR_W-1:0] floor_delay;
  logic [BRANCH_LATENCY-2:0]              sign_delay;
  logic [15:0]        floor_level;
  logic [15:0]        up_level;
  logic               delay_clk;

  tq_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (choice_fresh || ranked_fresh),
    .test_enable (test_enable),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    logic [15:0] floor_value;
    floor_delay[0] <= choice_coef.floor;
    sign_delay[0]  <= choice_coef.sign;
    for (int k = 1; k < BRANCH_LATENCY - 1; k++) begin
      floor_delay[k] <= floor_delay[k-1];
      sign_delay[k]  <= sign_delay[k-1];
    end
    floor_value = 16'(floor_delay[BRANCH_LATENCY-2]);
    floor_level <= sign_delay[BRANCH_LATENCY-2] ? -floor_value : floor_value;
    up_level    <= sign_delay[BRANCH_LATENCY-2] ? -(floor_value + 1'b1) : floor_value + 1'b1;
  end

  // ==============================================================
  // Branch choice
  // ==============================================================

  tq_branch_cost #(
    .CONTEXTS (CONTEXTS)
  ) u_choice (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .step_valid  (choice_fresh),
    .step_coef   (choice_coef),
    .step_lambda (choice_lambda),
    .step_info   (choice_info),
    .bc_valid    (ranked_fresh),
    .bc_branch   (ranked_branch),
    .bc_info     (ranked_info),
    .bc_empty    (ranked_empty)
  );

  // ==============================================================
  // Survivor reads
  // ==============================================================

  // Step 16 is read in cycle V - 2, while the terminal unit still chooses
  // the best state, and one step follows each cycle. Reads are decided a
  // cycle ahead, from J + BRANCH_LATENCY - 1 on.
  logic       reading;
  logic [3:0] read_count;
  logic [3:0] read_tag;
  logic       read_bank;
  logic [7:0] read_addr;

  logic [255:0] bank_map;

  assign read_addr = {read_tag, 4'd15 - read_count};
  assign read_bank = bank_map[read_addr];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading    <= 1'b0;
      read_count <= '0;
    end else begin
      if (read_start) begin
        reading    <= 1'b1;
        read_count <= '0;
      end else if (reading) begin
        read_count <= read_count + 1'b1;
        if (read_count == 4'd15)
          reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n)
      read_tag <= '0;
    else if (read_start)
      read_tag <= feed_tag;
  end

  assign tb_release = reading && read_count == 4'd15;

  // Each survivor word goes to the bank that is not being read, and the
  // map records which one. Both banks use the address {tag, step - 1}.
  logic       write_bank;
  logic [7:0] write_addr;

  assign write_bank = reading ? !read_bank : 1'b0;
  assign write_addr = {write_info.tag, write_info.step};

  // One gate for the 16 steps of each tag
  for (genvar t = 0; t < TAGS; t++) begin : g_map
    logic map_clk;

    tq_clock_gate u_map_gate (
      .clk         (clk),
      .enable      (write_valid && write_info.tag == 4'(t)),
      .test_enable (test_enable),
      .gated_clk   (map_clk)
    );

    always_ff @(posedge map_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int s = 0; s < 16; s++)
          bank_map[{4'(t), 4'(s)}] <= 1'b0;
      end else begin
        for (int s = 0; s < 16; s++) begin
          if (write_info.step == 4'(s))
            bank_map[{4'(t), 4'(s)}] <= write_bank;
        end
      end
    end
  end

  logic din_clk;

  tq_clock_gate u_din_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (test_enable),
    .gated_clk   (din_clk)
  );

  always_ff @(posedge din_clk) begin
    surv_din <= survivor;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      surv_men  <= '0;
      surv_wen  <= '0;
      surv_ren  <= '0;
      surv_addr <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        logic reads;
        logic writes;
        reads  = reading && read_bank == 1'(b);
        writes = write_valid && write_bank == 1'(b);
        surv_men[b] <= reads || writes;
        surv_wen[b] <= writes;
        surv_ren[b] <= reads;
        if (reads)
          surv_addr[b] <= read_addr;
        else if (writes)
          surv_addr[b] <= write_addr;
      end
    end
  end

  // Bank of each read, for the cycle its word is in the capture register
  logic [2:0] read_bank_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_bank_delay <= '0;
    else
      read_bank_delay <= {read_bank_delay[1:0], read_bank};
  end

  // ==============================================================
  // Level recovery
  // ==============================================================

  logic        first;
  logic [3:0]  job_tag;
  result_t     arriving_result;
  result_t     job_result;
  result_t     result;
  logic [31:0] word;
  logic [3:0]  state;
  logic [3:0]  state_q;
  logic [1:0]  code;
  branch_e     branch;
  logic [1:0]  rank;
  logic        send_levels;

  assign first           = ranked_valid && ranked_info.first;
  assign job_tag         = ranked_info.tag;
  assign arriving_result = '{state: res_state, total_coeff: res_total_coeff, total_zeros: res_total_zeros,
                             nc: res_nc, cost: res_cost};

  // The best state is taken from the terminal unit in the cycle that it
  // arrives. A job held back takes it from the record a cycle ahead.
  logic job_clk;

  tq_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (feeding && feed_count == 4'(BRANCH_LATENCY)),
    .test_enable (test_enable),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_result <= (res_valid && res_tag == feed_tag) ? arriving_result : stored_result[feed_tag];
  end

  assign result = (res_valid && res_tag == job_tag) ? arriving_result : job_result;

  assign word   = surv_rdata[read_bank_delay[2]];
  assign state  = first ? result.state : state_q;
  assign code   = word[2*state +: 2];
  assign branch = branch_class(state, code);
  assign rank   = ranked_branch[branch].rank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q     <= '0;
      send_levels <= 1'b0;
    end else begin
      if (ranked_valid)
        state_q <= source_state(state, code);
      if (first)
        send_levels <= result.total_coeff != '0;
    end
  end

  assign level_valid = ranked_valid && (first ? result.total_coeff != '0 : send_levels);
  assign level       = (branch == BR_ZERO) ? '0 : (rank == RANK_UP) ? up_level : floor_level;

  // The header beat leaves a cycle after the best state, still ahead of
  // the first level beat
  logic head_clk;

  tq_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (first),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= '{cost: result.cost, lambda: feed_lambda, slice_start: header_slice,
              picture_start: header_picture, index: header_index, kind: header_kind,
              nc: result.nc, total_zeros: result.total_zeros, trailing_ones: result.state[1:0],
              total_coeff: result.total_coeff};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      head_valid <= 1'b0;
    else
      head_valid <= first;
  end

  assign give_back = head_valid && head.total_coeff == '0;

  // ==============================================================
  // Checks
  // ==============================================================

  // The terminal result of a block must be in before its job needs it
  assert property (@(posedge clk) disable iff (!rst_n) job_start |-> SEQ_W'(fetch_seq - job_seq) < SEQ_W'(2))
    else $error("traceback job started ahead of its coefficient reads");
  // The next block's word 0 must not replace the header bits before the
  // header beat of the current job has left
  assert property (@(posedge clk) disable iff (!rst_n)
                   push && push_word == 3'd0 |-> !(feeding && feed_count < 4'(BRANCH_LATENCY + 1)))
    else $error("header bits of the next block arrived before the header beat");

  // Of the two urgent cycles one has the parity that branch-cost reads
  // of the bank never take, so the second must not be refused
  assert property (@(posedge clk) disable iff (!rst_n)
                   feed_urgent && 5'(feed_count) + 5'd4 >= {1'b0, fetch_word, 1'b0} |-> tb_read_grant)
    else $error("traceback coefficient read missed its last cycle");
  assert property (@(posedge clk) disable iff (!rst_n) pop |-> stored != '0)
    else $error("traceback coefficient taken before it arrived");

  // A position left out of the branch choice must be a zero of the path
  assert property (@(posedge clk) disable iff (!rst_n) level_valid && !ranked_fresh |-> branch == BR_ZERO)
    else $error("level taken from a position without its rank");

endmodule
