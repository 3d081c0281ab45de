// ==============================================================
// tq_input_buffer.sv
// Coefficient capture, dispatch, steps and nC context
// ==============================================================

module tq_input_buffer #(
  parameter int CONTEXTS = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  input  logic                     coef_valid,
  output logic                     coef_ready,
  input  logic [71:0]              coef_data,

  input  logic                     cfg_enable,
  input  logic [11:0]              cfg_lambda,
  input  logic [11:0]              cfg_lambda_c,
  input  logic [6:0]               cfg_pic_width,
  input  logic                     bist_busy,
  input  logic                     block_done,
  output logic                     status_drained,

  output logic                     step_valid,
  output tq_pkg::coef_t            step_coef,
  output logic [11:0]              step_lambda,
  output tq_pkg::step_info_t       step_info,

  output logic                     term_start,
  output logic [2:0]               term_slot,
  output logic [1:0]               term_kind,
  output logic [11:0]              term_lambda,
  output logic [3:0]               term_tag,
  output logic [4:0]               term_na,
  output logic [4:0]               term_nb,
  output logic                     term_na_avail,
  output logic                     term_nb_avail,
  output logic                     term_na_prev,
  output logic                     term_nb_prev,
  input  logic                     res_valid,
  input  logic [4:0]               res_total_coeff,

  input  logic                     tb_read,
  input  logic                     tb_read_urgent,
  input  logic                     tb_read_bank,
  input  logic [7:0]               tb_read_addr,
  output logic                     tb_read_grant,
  input  logic                     tb_release,

  output logic [1:0]               bank_men,
  output logic [1:0]               bank_wen,
  output logic [1:0]               bank_ren,
  output logic [1:0][7:0]          bank_addr,
  output logic [1:0][63:0]         bank_din,
  input  logic [1:0][63:0]         bank_rdata,

  output logic                     line_men,
  output logic                     line_wen,
  output logic                     line_ren,
  output logic [7:0]               line_addr,
  output logic [47:0]              line_din,
  input  logic [47:0]              line_rdata
);

  import tq_pkg::*;

  localparam int SLOTS        = CONTEXTS + 1;
  localparam int CONTEXT_W    = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1;
  localparam int SCAN_OFFSET  = BRANCH_LATENCY + 17 * CONTEXTS - 1;
  localparam int OFFSET_W     = $clog2(SCAN_OFFSET + 1);
  localparam int WINDOW_FIRST = (CONTEXTS > 3) ? CONTEXTS - 3 : 0;
  localparam int WINDOW_LAST  = 2 * CONTEXTS - 4;
  localparam int LOAD_FIRST   = 17 - 2 * CONTEXTS;
  localparam int FETCH_FIRST  = 13 - 2 * CONTEXTS;

  // ==============================================================
  // Cycle phase
  // ==============================================================

  // Context c presents its steps in the cycles where phase equals c, and
  // each step is chosen a cycle ahead into the step register. Branch-cost
  // reads of bank b are decided on cycles whose parity differs from b.
  logic [CONTEXT_W-1:0] phase;
  logic [CONTEXT_W-1:0] issuer;
  logic                 parity;

  assign issuer = (phase == CONTEXT_W'(CONTEXTS - 1)) ? '0 : phase + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase  <= '0;
      parity <= 1'b0;
    end else begin
      phase  <= (phase == CONTEXT_W'(CONTEXTS - 1)) ? '0 : phase + 1'b1;
      parity <= !parity;
    end
  end

  // ==============================================================
  // Beat capture
  // ==============================================================

  logic             accept;
  logic [2:0]       beat;
  logic [SEQ_W-1:0] arrive_seq;
  logic [3:0]       header_high;
  logic [5:0]       spare_bits;
  logic [63:0]      beat_word;

  assign accept = coef_valid && coef_ready;

  always_comb begin
    case (beat)
      3'd0:    spare_bits = coef_data[63:58];
      3'd1:    spare_bits = {2'b00, header_high};
      default: spare_bits = '0;
    endcase
  end

  assign beat_word = {spare_bits, coef_data[57:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      beat <= '0;
    else if (accept)
      beat <= beat + 1'b1;
  end

  // ==============================================================
  // Recent block
  // ==============================================================

  // Entry k holds beat k of the block being received, or of the block
  // before it where the new one has not reached k yet. A block dispatches
  // from here without waiting for its bank writes, and the branch-cost
  // unit takes a word from here until its beat is written. Beat k
  // replaces an entry only once it is written and no word load from it
  // is under way.
  logic [63:0]      recent_word [8];
  logic [7:0]       recent_pending;

  // A block's kind stays in entry 0 until the next block's first beat
  // arrives, which is after its own last beat. Its chroma flag is kept
  // beside entry 7 and written with word 7 in bit 58, which the last
  // word leaves free, so that a block fetched from the bank finds it in
  // the first word that it reads.
  logic block_chroma;
  logic last_chroma;

  assign block_chroma = chroma_kind(recent_word[0][59:58]);

  for (genvar k = 0; k < 8; k++) begin : g_recent
    localparam int WIDTH = (k == 0) ? 64 : (k == 1) ? 62 : 58;

    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    tq_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (accept && beat == 3'(k)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= beat_word[WIDTH-1:0];
    end

    assign recent_word[k] = 64'(entry);

    if (k == 7) begin : g_last
      always_ff @(posedge entry_clk) begin
        last_chroma <= block_chroma;
      end
    end
  end

  // ==============================================================
  // Writes
  // ==============================================================

  // Beats are written in arrival order, so the next write's address
  // follows from a pointer
  logic [SEQ_W-1:0] write_seq;
  logic [2:0]       write_beat;
  logic             write_want;
  logic             write_bank;
  logic [63:0]      write_word;
  logic             write_grant;

  assign write_want = recent_pending[write_beat];
  assign write_word = (write_beat == 3'd7) ? {5'd0, last_chroma, recent_word[7][57:0]} : recent_word[write_beat];
  assign write_bank = write_seq[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_beat     <= '0;
      recent_pending <= '0;
    end else begin
      if (write_grant)
        write_beat <= write_beat + 1'b1;
      for (int k = 0; k < 8; k++) begin
        if (accept && beat == 3'(k)) begin
          recent_pending[k] <= 1'b1;
        end else if (write_grant && write_beat == 3'(k)) begin
          recent_pending[k] <= 1'b0;
        end
      end
    end
  end

  // ==============================================================
  // Dispatch
  // ==============================================================

  logic [SEQ_W-1:0]     dispatch_seq;
  logic [SEQ_W-1:0]     release_seq;
  logic [4:0]           gap;
  logic [CONTEXT_W-1:0] next_context;
  logic [2:0]           next_slot;
  logic                 fetching;
  logic                 fetched;
  logic                 fetch_return;

  logic        block_complete;
  logic        tag_free;
  logic        fast_port;
  logic        fast;
  logic [63:0] dispatch_word;
  logic        dispatch_fast;
  logic        last_load;
  logic        fetch_start;
  logic        fetch_activate;
  logic        activate;

  // A block dispatches fast while its last beat is on the port or in
  // entry 7 and the next block has not passed beat 4, so that entry 6 is
  // held for it before the next beat 6 can come. It takes word 7 for
  // steps 1 and 2 and word 6 from its entry for steps 3 and 4, so that no
  // read depends on a dispatch in the same cycle.
  //
  // A block that is complete before its dispatch is due gets its word 7
  // into its context's word register ahead of time, and is dispatched
  // from there 18 cycles after the block before. The word is taken from
  // the port or entry 7 while the block is the newest, from LOAD_FIRST
  // on. Otherwise it is read from the bank from FETCH_FIRST on, or from
  // the cycle in which the next block's beat 7 replaces entry 7. Both
  // first cycles are the first in which the word arrives after the
  // context's previous block has chosen its step 16. A read started by
  // LOAD_FIRST - 1 still returns in time after waiting for its parity and
  // for one read of another context of the same bank.
  logic newest;
  logic last_held;
  logic last_leaving;

  assign newest         = dispatch_seq == SEQ_W'(arrive_seq - 1'b1);
  assign fast_port      = accept && beat == 3'd7 && arrive_seq == dispatch_seq;
  assign fast           = fast_port || (newest && beat <= 3'd4);
  assign last_held      = fast_port || newest;
  assign last_leaving   = newest && accept && beat == 3'd7 && gap < 5'(LOAD_FIRST);
  assign block_complete = arrive_seq != dispatch_seq || fast_port;
  assign tag_free       = SEQ_W'(dispatch_seq - release_seq) < SEQ_W'(TAGS);
  assign dispatch_word  = fast_port ? beat_word : recent_word[7];

  assign dispatch_fast  = !fetching && !fetched && block_complete && fast && gap >= 5'd18 && tag_free && !bist_busy;
  assign last_load      = !fetching && !fetched && block_complete && last_held && !(fast && gap >= 5'd18) &&
                          gap >= 5'(LOAD_FIRST) && tag_free && !bist_busy;
  assign fetch_start    = !fetching && !fetched && block_complete && (!last_held || last_leaving) &&
                          gap >= 5'(FETCH_FIRST) && tag_free && !bist_busy;
  assign fetch_activate = fetched && gap >= 5'd18 && !bist_busy;
  assign activate       = dispatch_fast || fetch_activate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap      <= 5'd18;
      fetching <= 1'b0;
      fetched  <= 1'b0;
    end else begin
      if (activate)
        gap <= 5'd1;
      else if (gap != 5'd18)
        gap <= gap + 1'b1;
      if (fetch_start)
        fetching <= 1'b1;
      else if (fetch_return)
        fetching <= 1'b0;
      fetched <= (fetched && !fetch_activate) || fetch_return || last_load;
    end
  end

  // A bank read of word 7 under way by LOAD_FIRST - 1 must return by gap
  // 17, so that the block is dispatched at gap 18
  assert property (@(posedge clk) disable iff (!rst_n)
                   gap == 5'd17 && fetching && $past(fetch_start || fetching, 2 * CONTEXTS + 1) |-> fetch_return)
    else $error("word 7 read from the bank too late for the dispatch at gap 18");

  // Block counters
  logic sequence_clk;

  tq_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (activate || tb_release),
    .test_enable (test_enable),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatch_seq <= '0;
      release_seq  <= '0;
      next_context <= '0;
      next_slot    <= '0;
    end else begin
      if (activate) begin
        dispatch_seq <= dispatch_seq + 1'b1;
        next_context <= (next_context == CONTEXT_W'(CONTEXTS - 1)) ? '0 : next_context + 1'b1;
        next_slot    <= (next_slot == 3'(SLOTS - 1)) ? '0 : next_slot + 1'b1;
      end
      if (tb_release)
        release_seq <= release_seq + 1'b1;
    end
  end

  // ==============================================================
  // Contexts
  // ==============================================================

  logic [SEQ_W-1:0] context_seq     [CONTEXTS];
  logic [2:0]       context_slot    [CONTEXTS];
  logic [11:0]      context_lambda  [CONTEXTS];
  logic [4:0]       context_step    [CONTEXTS];
  logic [63:0]      context_word    [CONTEXTS];
  logic [CONTEXTS-1:0] context_active;
  logic [CONTEXTS-1:0] context_entry;
  logic                entry_wait;
  logic [CONTEXTS-1:0] context_fetch;
  logic [CONTEXTS-1:0] context_pending;
  logic [2:0]       context_since   [CONTEXTS];
  logic [2:0]       context_index   [CONTEXTS];

  // Step chosen for the next cycle
  logic             issue_new;
  logic             issue;
  logic [4:0]       issue_step;
  logic [63:0]      issue_word;
  logic             issue_odd;
  logic [SEQ_W-1:0] issue_seq;
  logic [2:0]       issue_slot;
  logic [11:0]      issue_lambda;

  // Lambda of a dispatched block, by its chroma flag. A block whose last
  // beat is expected on the port has its kind in entry 0, and otherwise
  // beside entry 7. A block loaded ahead of its dispatch has the flag in
  // bit 58 of its word 7, as the bank's copy has.
  logic        fast_chroma;
  logic        context_chroma;
  logic        dispatch_chroma;
  logic [11:0] dispatch_lambda;
  logic [63:0] last_word;

  assign fast_chroma     = (beat == 3'd7 && coef_ready && arrive_seq == dispatch_seq) ? block_chroma : last_chroma;
  assign last_word       = {5'd0, fast_chroma, dispatch_word[57:0]};
  assign context_chroma  = context_word[next_context][58];
  assign dispatch_chroma = fetch_activate ? context_chroma : fast_chroma;
  assign dispatch_lambda = dispatch_chroma ? cfg_lambda_c : cfg_lambda;

  assign issue_new    = activate && next_context == issuer;
  assign issue        = context_active[issuer] || issue_new;
  assign issue_step   = issue_new ? 5'd1 : context_step[issuer];
  assign issue_word   = (issue_new && dispatch_fast) ? dispatch_word : context_word[issuer];
  assign issue_odd    = issue_step[0];
  assign issue_seq    = issue_new ? dispatch_seq : context_seq[issuer];
  assign issue_slot   = issue_new ? next_slot : context_slot[issuer];
  assign issue_lambda = issue_new ? dispatch_lambda : context_lambda[issuer];

  // The branch-cost unit takes its step straight from this register
  logic step_clk;

  tq_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_enable),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_coef <= coef_field(issue_odd ? issue_word[57:29] : issue_word[28:0],
                            issue_step == 5'd16 && chroma_kind(issue_word[59:58]));
    // Fields in declaration order: phase, slot, first, step, tag
    step_info <= {2'(issuer), issue_slot, issue_step == 5'd1, 4'(issue_step - 1'b1), issue_seq[3:0]};
  end

  // The contexts take turns, and lambda is loaded only where the turn
  // brings a new block or another value
  logic lambda_clk;

  tq_clock_gate u_lambda_gate (
    .clk         (clk),
    .enable      (issue && (issue_new || context_lambda[issuer] != step_lambda)),
    .test_enable (test_enable),
    .gated_clk   (lambda_clk)
  );

  always_ff @(posedge lambda_clk) begin
    step_lambda <= issue_lambda;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      step_valid <= 1'b0;
    else
      step_valid <= issue;
  end

  // Branch-cost reads. The word for odd step k + 2 is read in a window
  // after odd step k, on the cycles of the bank's read parity, early
  // enough for its capture and late enough that the lower coefficient of
  // the word in use has been issued. Two contexts of one bank meet only
  // at C = 3, where the one with a later chance yields. A word still in
  // the recent entries is taken from there at the same time instead.
  logic [CONTEXTS-1:0] read_want;
  logic [CONTEXTS-1:0] read_last;
  logic [CONTEXTS-1:0] read_grant;
  logic [CONTEXTS-1:0] read_bank;
  logic [SEQ_W-1:0]    read_seq [CONTEXTS];
  logic [2:0]          since_now [CONTEXTS];
  logic [CONTEXTS-1:0] pending_now;
  logic [2:0]          index_now [CONTEXTS];

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      logic odd_now;
      logic [4:0] step;
      step           = context_active[c] ? context_step[c] : 5'd1;
      odd_now        = issuer == CONTEXT_W'(c) && step[0] &&
                       (context_active[c] || (fetch_activate && next_context == CONTEXT_W'(c)));
      since_now[c]   = odd_now ? 3'd0 : context_since[c];
      pending_now[c] = odd_now ? step <= 5'd13 && !(step == 5'd1 && context_entry[c]) : context_pending[c];
      index_now[c]   = odd_now ? 3'(5'd7 - ((step + 1'b1) >> 1)) : context_index[c];
      read_seq[c]    = (context_fetch[c] || (fetch_activate && next_context == CONTEXT_W'(c))) ? dispatch_seq : context_seq[c];
      read_bank[c]   = read_seq[c][0];
      if (context_fetch[c]) begin
        read_want[c] = parity != read_bank[c];
        index_now[c] = 3'd7;
        read_last[c] = 1'b0;
      end else begin
        read_want[c] = pending_now[c] && since_now[c] >= 3'(WINDOW_FIRST) && since_now[c] <= 3'(WINDOW_LAST) &&
                       parity != read_bank[c];
        read_last[c] = since_now[c] + 3'd2 > 3'(WINDOW_LAST);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      read_grant[c] = read_want[c];
      for (int d = 0; d < CONTEXTS; d++) begin
        if (d != c && read_want[d] && read_bank[d] == read_bank[c]) begin
          if (!read_last[c] && (read_last[d] || d < c))
            read_grant[c] = 1'b0;
        end
      end
    end
  end

  // Data returns in the capture register three cycles after the grant
  logic [2:0]           return_valid;
  logic [2:0]           return_fetch;
  logic [CONTEXT_W-1:0] return_context [3];
  logic [2:0]           return_bank;
  logic [2:0]           return_recent;
  logic [2:0]           return_index [3];

  logic                 read_any;
  logic [CONTEXT_W-1:0] read_context;

  always_comb begin
    read_any     = 1'b0;
    read_context = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (read_grant[c] && !read_any) begin
        read_any     = 1'b1;
        read_context = CONTEXT_W'(c);
      end
    end
  end

  // A word is taken from the recent block only while its beat is not yet
  // written, and the entry is then held against a new beat until it is
  // loaded. A written word is read from the bank.
  logic             read_recent;
  logic [2:0]       read_index;
  logic [SEQ_W-1:0] read_owner;

  assign read_index  = index_now[read_context];
  assign read_owner  = (read_index < beat) ? arrive_seq : SEQ_W'(arrive_seq - 1'b1);
  assign read_recent = read_any && !context_fetch[read_context] && recent_pending[read_index] &&
                       read_owner == read_seq[read_context] && !(accept && beat == read_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid  <= '0;
      return_fetch  <= '0;
      return_bank   <= '0;
      return_recent <= '0;
      for (int k = 0; k < 3; k++) begin
        return_context[k] <= '0;
        return_index[k]   <= '0;
      end
    end else begin
      return_valid  <= {return_valid[1:0], read_any};
      return_fetch  <= {return_fetch[1:0], read_any && context_fetch[read_context]};
      return_bank   <= {return_bank[1:0], read_bank[read_context]};
      return_recent <= {return_recent[1:0], read_recent};
      return_context[0] <= read_context;
      return_context[1] <= return_context[0];
      return_context[2] <= return_context[1];
      return_index[0]   <= read_index;
      return_index[1]   <= return_index[0];
      return_index[2]   <= return_index[1];
    end
  end

  assign fetch_return = return_valid[2] && return_fetch[2];

  // Reads of the two banks fall on cycles of opposite parity and the
  // arbitration above leaves one per bank, so one read is granted a cycle.
  assert property (@(posedge clk) disable iff (!rst_n) (read_grant & (read_grant - 1'b1)) == '0)
    else $error("two branch-cost reads granted in one cycle");

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic word_clk;
    logic word_load;
    logic load_input;
    logic load_entry;
    logic load_return;
    logic activating;
    logic issuing;
    logic fetch_begin;

    assign activating  = activate && next_context == CONTEXT_W'(c);
    assign fetch_begin = fetch_start && next_context == CONTEXT_W'(c);
    assign issuing     = issue && issuer == CONTEXT_W'(c);
    assign load_input  = (activating && dispatch_fast) || (last_load && next_context == CONTEXT_W'(c));
    assign load_return = return_valid[2] && return_context[2] == CONTEXT_W'(c);
    assign load_entry  = issuing && issue_step == 5'd2 && context_entry[c];
    assign word_load   = load_input || load_entry || load_return;

    tq_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_load),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    logic [63:0] word;

    always_ff @(posedge word_clk) begin
      if (load_input)
        word <= last_word;
      else if (load_entry)
        word <= recent_word[6];
      else if (return_recent[2])
        word <= recent_word[return_index[2]];
      else
        word <= bank_rdata[return_bank[2]];
    end

    assign context_word[c] = word;

    // Block of the context
    logic block_clk;

    tq_clock_gate u_block_gate (
      .clk         (clk),
      .enable      (activating),
      .test_enable (test_enable),
      .gated_clk   (block_clk)
    );

    always_ff @(posedge block_clk or negedge rst_n) begin
      if (!rst_n) begin
        context_seq[c]    <= '0;
        context_slot[c]   <= '0;
        context_lambda[c] <= '0;
      end else begin
        context_seq[c]    <= dispatch_seq;
        context_slot[c]   <= next_slot;
        context_lambda[c] <= dispatch_lambda;
      end
    end

    // Step of the context
    logic progress_clk;

    tq_clock_gate u_progress_gate (
      .clk         (clk),
      .enable      (activating || issuing),
      .test_enable (test_enable),
      .gated_clk   (progress_clk)
    );

    always_ff @(posedge progress_clk or negedge rst_n) begin
      if (!rst_n) begin
        context_step[c]   <= '0;
        context_active[c] <= 1'b0;
        context_entry[c]  <= 1'b0;
      end else if (activating) begin
        context_active[c] <= 1'b1;
        context_entry[c]  <= dispatch_fast;
        context_step[c]   <= issuing ? 5'd2 : 5'd1;
      end else begin
        if (context_step[c] == 5'd2)
          context_entry[c] <= 1'b0;
        context_step[c] <= context_step[c] + 1'b1;
        if (context_step[c] == 5'd16)
          context_active[c] <= 1'b0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        context_fetch[c]   <= 1'b0;
        context_pending[c] <= 1'b0;
        context_since[c]   <= '0;
        context_index[c]   <= '0;
      end else begin
        if (fetch_begin) begin
          context_fetch[c] <= 1'b1;
          context_index[c] <= 3'd7;
        end else if (read_grant[c] && context_fetch[c]) begin
          context_fetch[c] <= 1'b0;
        end

        if (!context_fetch[c] && !fetch_begin) begin
          context_since[c]   <= (since_now[c] == 3'd7) ? 3'd7 : since_now[c] + 1'b1;
          context_pending[c] <= pending_now[c] && !read_grant[c];
          context_index[c]   <= index_now[c];
        end
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) activating |-> !context_active[c])
      else $error("context %0d reused before its step 16", c);

    // Word 7 of the next block must not replace the word of a step still
    // to be chosen
    assert property (@(posedge clk) disable iff (!rst_n)
                     ((last_load && next_context == CONTEXT_W'(c)) || (load_return && return_fetch[2])) |->
                     !context_active[c] || (issuing && context_step[c] == 5'd16))
      else $error("word 7 loaded into context %0d before its step 16", c);

    // The last chance of a branch-cost read must never pass unused
    assert property (@(posedge clk) disable iff (!rst_n)
                     pending_now[c] && !context_fetch[c] && since_now[c] == 3'(WINDOW_LAST) |-> read_grant[c])
      else $error("branch-cost read of context %0d missed its window", c);
  end

  // ==============================================================
  // Bank ports
  // ==============================================================

  logic [1:0] bank_read_branch;
  logic [1:0] bank_read_urgent;
  logic [1:0] bank_write;
  logic [1:0] bank_read_prefetch;
  logic [7:0] branch_addr;

  assign branch_addr = {read_seq[read_context][5:1], read_index};

  // A branch-cost load from the recent entries keeps its bank slot, which
  // leaves the entry lookup out of the write and traceback grants
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read_branch[b] = 1'b0;
      for (int c = 0; c < CONTEXTS; c++)
        bank_read_branch[b] = bank_read_branch[b] || (read_grant[c] && read_bank[c] == 1'(b));
      bank_read_urgent[b] = tb_read && tb_read_urgent && tb_read_bank == 1'(b) && !bank_read_branch[b];
      bank_write[b]       = write_want && !bist_busy && write_bank == 1'(b) && !bank_read_branch[b] &&
                            !bank_read_urgent[b];
      bank_read_prefetch[b] = tb_read && !tb_read_urgent && tb_read_bank == 1'(b) && !bank_read_branch[b] &&
                              !bank_write[b];
    end
  end

  assign write_grant   = |bank_write;
  assign tb_read_grant = |(bank_read_urgent | bank_read_prefetch);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic data_clk;

    tq_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (bank_write[b]),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    logic [63:0] data;

    always_ff @(posedge data_clk) begin
      data <= write_word;
    end

    assign bank_din[b] = data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_men[b]  <= 1'b0;
        bank_wen[b]  <= 1'b0;
        bank_ren[b]  <= 1'b0;
        bank_addr[b] <= '0;
      end else begin
        bank_men[b] <= (bank_read_branch[b] && !read_recent) || bank_read_urgent[b] || bank_write[b] ||
                       bank_read_prefetch[b];
        bank_wen[b] <= bank_write[b];
        bank_ren[b] <= (bank_read_branch[b] && !read_recent) || bank_read_urgent[b] || bank_read_prefetch[b];
        if (bank_read_branch[b])
          bank_addr[b] <= branch_addr;
        else if (bank_write[b])
          bank_addr[b] <= {write_seq[5:1], write_beat};
        else if (bank_read_urgent[b] || bank_read_prefetch[b])
          bank_addr[b] <= tb_read_addr;
      end
    end
  end

  // ==============================================================
  // State-file slots
  // ==============================================================

  // A slot keeps what the terminal scan of its block needs, and counts
  // down to the scan, which starts a fixed time after activation so that
  // scans are exactly as far apart as activations.
  logic [SLOTS-1:0]    slot_busy;
  logic [OFFSET_W-1:0] slot_count  [SLOTS];
  logic [3:0]          slot_tag    [SLOTS];
  logic [11:0]         slot_lambda [SLOTS];
  logic [6:0]          slot_width  [SLOTS];
  block_header_t       slot_header [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic own_issue;
    logic own_activate;
    logic header_load;
    logic block_clk;

    assign own_issue    = issue && issue_slot == 3'(s);
    assign own_activate = activate && next_slot == 3'(s);
    assign header_load  = own_issue && (issue_step == 5'd13 || issue_step == 5'd15);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_busy[s]  <= 1'b0;
        slot_count[s] <= '0;
      end else begin
        if (own_activate) begin
          slot_busy[s]  <= 1'b1;
          slot_count[s] <= OFFSET_W'(SCAN_OFFSET);
        end else if (slot_busy[s]) begin
          slot_count[s] <= slot_count[s] - 1'b1;
          if (slot_count[s] == '0)
            slot_busy[s] <= 1'b0;
        end
      end
    end

    // Block and header of the slot
    tq_clock_gate u_block_gate (
      .clk         (clk),
      .enable      (own_activate || header_load),
      .test_enable (test_enable),
      .gated_clk   (block_clk)
    );

    always_ff @(posedge block_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_tag[s]    <= '0;
        slot_lambda[s] <= '0;
        slot_width[s]  <= '0;
        slot_header[s] <= '0;
      end else begin
        if (own_activate) begin
          slot_tag[s]    <= dispatch_seq[3:0];
          slot_lambda[s] <= dispatch_lambda;
          slot_width[s]  <= cfg_pic_width;
        end
        if (own_issue && issue_step == 5'd13) begin
          slot_header[s].picture_start   <= issue_word[58];
          slot_header[s].slice_start     <= issue_word[59];
          slot_header[s].left_available  <= issue_word[60];
          slot_header[s].upper_available <= issue_word[61];
        end
        if (own_issue && issue_step == 5'd15) begin
          slot_header[s].kind  <= issue_word[59:58];
          slot_header[s].index <= issue_word[63:60];
        end
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) activate && next_slot == 3'(s) |-> !slot_busy[s])
      else $error("state-file slot %0d reused before its scan", s);
  end

  // Scan of the next slot: prepare 4 cycles ahead (line buffer read),
  // set the scan inputs 1 cycle ahead
  logic          scan_prepare;
  logic          scan_setup;
  logic [2:0]    scan_slot;
  block_header_t scan_header;
  logic [6:0]    scan_width;

  always_comb begin
    scan_prepare = 1'b0;
    scan_setup   = 1'b0;
    scan_slot    = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_busy[s] && slot_count[s] <= OFFSET_W'(4) && slot_count[s] != '0)
        scan_slot = 3'(s);
      if (slot_busy[s] && slot_count[s] == OFFSET_W'(4))
        scan_prepare = 1'b1;
      if (slot_busy[s] && slot_count[s] == OFFSET_W'(1))
        scan_setup = 1'b1;
    end
  end

  assign scan_header = slot_header[scan_slot];
  assign scan_width  = slot_width[scan_slot];

  // ==============================================================
  // nC context
  // ==============================================================

  // The count array holds the TotalCoeff of every block of the current
  // macroblock. An entry is overwritten only by the same block of the
  // next macroblock, which is scanned after every block that takes the
  // entry as its left neighbour (or upper neighbour at PIC_W = 1), so
  // the left macroblock's right column needs no copy.
  logic [4:0] counts [COUNTS];
  logic [6:0] column;
  logic       column_first;
  logic [6:0] column_next;

  assign column_first = !chroma_kind(scan_header.kind) && scan_header.index == 4'd0;

  always_comb begin
    if (scan_header.picture_start)
      column_next = '0;
    else if (column + 1'b1 >= scan_width)
      column_next = '0;
    else
      column_next = column + 1'b1;
  end

  // Neighbours of the block about to be scanned
  logic [1:0] own_column;
  logic [1:0] own_row;
  logic [1:0] last_place;
  logic [3:0] left_index;
  logic [3:0] upper_index;
  logic       left_inside;
  logic       upper_inside;
  logic [4:0] left_count;
  logic [4:0] upper_count;

  assign own_column   = block_column(scan_header.kind, scan_header.index);
  assign own_row      = block_row(scan_header.kind, scan_header.index);
  assign last_place   = chroma_kind(scan_header.kind) ? 2'd1 : 2'd3;
  assign left_inside  = own_column != 2'd0;
  assign upper_inside = own_row != 2'd0;
  assign left_index   = block_index(scan_header.kind, left_inside ? own_column - 1'b1 : last_place, own_row);
  assign upper_index  = block_index(scan_header.kind, own_column, upper_inside ? own_row - 1'b1 : last_place);
  assign left_count   = counts[count_slot(scan_header.kind, left_index)];
  assign upper_count  = (upper_inside || scan_width == 7'd1)
                      ? counts[count_slot(scan_header.kind, upper_index)]
                      : line_rdata[line_field(scan_header.kind, own_column) +: 5];

  // Blocks whose results are still to come, in scan order. Scans are 18
  // or more cycles apart and a result takes 20, so two are enough.
  logic [1:0]       record_kind   [2];
  logic [3:0]       record_index  [2];
  logic [6:0]       record_column [2];
  logic [1:0]       record_count;
  logic             record_head;
  logic             record_tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_start   <= 1'b0;
      record_count <= '0;
    end else begin
      term_start   <= scan_setup;
      record_count <= record_count + 2'(scan_setup) - 2'(res_valid);
    end
  end

  // Scan inputs and the record of the scanned block
  logic scan_clk;

  tq_clock_gate u_scan_gate (
    .clk         (clk),
    .enable      (scan_setup),
    .test_enable (test_enable),
    .gated_clk   (scan_clk)
  );

  always_ff @(posedge scan_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_slot     <= '0;
      term_kind     <= '0;
      term_lambda   <= '0;
      term_tag      <= '0;
      term_na       <= '0;
      term_nb       <= '0;
      term_na_avail <= 1'b0;
      term_nb_avail <= 1'b0;
      term_na_prev  <= 1'b0;
      term_nb_prev  <= 1'b0;
      record_tail   <= 1'b0;
      for (int k = 0; k < 2; k++) begin
        record_kind[k]   <= '0;
        record_index[k]  <= '0;
        record_column[k] <= '0;
      end
    end else begin
      term_slot     <= scan_slot;
      term_kind     <= scan_header.kind;
      term_lambda   <= slot_lambda[scan_slot];
      term_tag      <= slot_tag[scan_slot];
      term_na       <= left_count;
      term_nb       <= upper_count;
      term_na_avail <= left_inside || scan_header.left_available;
      term_nb_avail <= upper_inside || scan_header.upper_available;
      term_na_prev  <= left_inside && left_index == scan_header.index - 1'b1;
      term_nb_prev  <= upper_inside && upper_index == scan_header.index - 1'b1;
      record_kind[record_tail]   <= scan_header.kind;
      record_index[record_tail]  <= scan_header.index;
      record_column[record_tail] <= column;
      record_tail                <= !record_tail;
    end
  end

  // rst_n of the edge before as in the terminal cost unit; res_valid is
  // 0 at that edge after any reset
  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && res_valid |-> record_count != 2'd0)
    else $error("terminal result without a scan");
  assert property (@(posedge clk) disable iff (!rst_n) scan_setup |-> record_count != 2'd2 || res_valid)
    else $error("more than two scans waiting for results");

  logic [1:0] result_kind;
  logic [3:0] result_index;
  logic       result_last;

  assign result_kind  = record_kind[record_head];
  assign result_index = record_index[record_head];
  assign result_last  = result_kind == 2'd2 && result_index == 4'd3;

  logic result_clk;

  tq_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (res_valid),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_head <= 1'b0;
      for (int k = 0; k < COUNTS; k++)
        counts[k] <= '0;
    end else begin
      record_head <= !record_head;
      counts[count_slot(result_kind, result_index)] <= res_total_coeff;
    end
  end

  // Line buffer: the bottom row of a macroblock is written when its last
  // block's result arrives. A read for the next macroblock's first scan
  // goes first, and the write waits a cycle.
  logic        line_pending;
  logic [39:0] line_word;
  logic [6:0]  line_column;
  logic        line_read;
  logic        line_write;

  assign line_read  = scan_prepare && column_first && !bist_busy;
  assign line_write = line_pending && !line_read && !bist_busy;

  // Column, line buffer word and port. The port registers are clocked
  // one cycle past each access, so that the enables return to 0.
  logic line_clk;

  tq_clock_gate u_line_gate (
    .clk         (clk),
    .enable      ((scan_prepare && column_first) || line_pending || (res_valid && result_last) || line_men),
    .test_enable (test_enable),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n)
      column <= '0;
    else if (scan_prepare && column_first)
      column <= column_next;
  end

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_pending <= 1'b0;
      line_word    <= '0;
      line_column  <= '0;
    end else begin
      if (res_valid && result_last) begin
        line_pending <= 1'b1;
        line_word    <= {res_total_coeff, counts[22], counts[19], counts[18],
                         counts[15], counts[14], counts[11], counts[10]};
        line_column  <= record_column[record_head];
      end else if (line_write) begin
        line_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_men  <= 1'b0;
      line_wen  <= 1'b0;
      line_ren  <= 1'b0;
      line_addr <= '0;
      line_din  <= '0;
    end else begin
      line_men <= line_read || line_write;
      line_wen <= line_write && !line_read;
      line_ren <= line_read;
      if (line_read)
        line_addr <= {1'b0, column_next};
      else if (line_write)
        line_addr <= {1'b0, line_column};
      if (line_write)
        line_din <= {8'd0, line_word};
    end
  end

  // ==============================================================
  // Flow control and status
  // ==============================================================

  logic [6:0]       outstanding;
  logic [2:0]       beat_next;
  logic [SEQ_W-1:0] arrive_next;
  logic             ring_room;
  logic             entry_free;
  logic             entry_keep;
  logic             entry_release;
  logic             entry_release_next;
  logic [CONTEXT_W-1:0] issuer_next;

  // Entry 6 is held for a fast-dispatched block until its step 2 takes
  // the word. A new beat 6 may arrive in the cycle of step 2, since the
  // word register takes the old entry on the same edge.
  assign issuer_next        = (issuer == CONTEXT_W'(CONTEXTS - 1)) ? '0 : issuer + 1'b1;
  assign entry_release      = issue && issue_step == 5'd2 && context_entry[issuer];
  assign entry_release_next = context_active[issuer_next] && context_entry[issuer_next] &&
                              context_step[issuer_next] == 5'd2;
  assign entry_keep         = (entry_wait && !entry_release) || dispatch_fast;

  // The entry of the next beat must be written, and not held for a load
  // decided in this cycle or the one before
  assign beat_next   = beat + 3'(accept);
  assign arrive_next = arrive_seq + SEQ_W'(accept && beat == 3'd7);
  assign ring_room   = SEQ_W'(arrive_next - release_seq) < SEQ_W'(RING_BLOCKS);
  assign entry_free  = !(recent_pending[beat_next] && !(write_grant && write_beat == beat_next)) &&
                       !(entry_keep && !entry_release_next && beat_next == 3'd6) &&
                       !(read_recent && read_index == beat_next) &&
                       !(return_valid[0] && return_recent[0] && return_index[0] == beat_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_ready     <= 1'b0;
      entry_wait     <= 1'b0;
      status_drained <= 1'b0;
    end else begin
      coef_ready     <= !bist_busy && entry_free && (beat_next != 3'd0 || (cfg_enable && ring_room));
      entry_wait     <= entry_keep;
      status_drained <= !cfg_enable && outstanding == '0 && !(accept && beat == 3'd0);
    end
  end

  // Block counts of the input, which change on the first and last beat
  // of a block, on the write of beat 7 and when a block leaves
  logic arrive_clk;

  tq_clock_gate u_arrive_gate (
    .clk         (clk),
    .enable      ((accept && (beat == 3'd0 || beat == 3'd7)) || write_beat == 3'd7 || block_done),
    .test_enable (test_enable),
    .gated_clk   (arrive_clk)
  );

  always_ff @(posedge arrive_clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_seq  <= '0;
      write_seq   <= '0;
      header_high <= '0;
      outstanding <= '0;
    end else begin
      if (accept && beat == 3'd7)
        arrive_seq <= arrive_seq + 1'b1;
      if (write_grant && write_beat == 3'd7)
        write_seq <= write_seq + 1'b1;
      if (accept && beat == 3'd0)
        header_high <= coef_data[67:64];
      outstanding <= outstanding + 7'(accept && beat == 3'd0) - 7'(block_done);
    end
  end

endmodule
