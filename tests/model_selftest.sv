// ==============================================================
// model_selftest.sv
// Self-test of the reference model
// ==============================================================

module model_selftest;
  import tq_model_pkg::*;

  localparam int RECORD_WORDS  = 14;
  localparam int MAX_RECORDS   = 128;
  localparam int RANDOM_BLOCKS = 1000;

  // Files run as one stream, without a reset between them
  localparam int CASE_FILES = 19;
  localparam string CASE_FILE [CASE_FILES] = '{
    "tests/cases/tie_code.hex",
    "tests/cases/tie_rank.hex",
    "tests/cases/tie_terminal.hex",
    "tests/cases/tie_class.hex",
    "tests/cases/chroma_one.hex",
    "tests/cases/chroma_full.hex",
    "tests/cases/luma_full.hex",
    "tests/cases/luma_empty.hex",
    "tests/cases/nc_stream.hex",
    "tests/cases/escape_s0_19.hex",
    "tests/cases/escape_s0_28.hex",
    "tests/cases/escape_s3.hex",
    "tests/cases/floor_limits.hex",
    "tests/cases/saturation.hex",
    "tests/cases/floor_zero_max.hex",
    "tests/cases/floor_mismatch.hex",
    "tests/cases/run_before.hex",
    "tests/cases/trailing_ones.hex",
    "tests/cases/kind3_luma.hex"
  };

  // Files of the chroma lambda, which write registers and reset
  localparam int LAMBDA_FILES = 3;
  localparam string LAMBDA_FILE [LAMBDA_FILES] = '{
    "tests/cases/lambda_chroma.hex",
    "tests/cases/lambda_chroma_order.hex",
    "tests/cases/lambda_chroma_reset.hex"
  };

  // Registers as the case files' commands leave them
  localparam bit [11:0] ADDR_LAMBDA   = 12'h00C;
  localparam bit [11:0] ADDR_PIC_W    = 12'h010;
  localparam bit [11:0] ADDR_LAMBDA_C = 12'h018;

  int unsigned lambda_register   = 0;
  int unsigned lambda_c_register = 0;
  int unsigned pic_w_register    = 32'h78;

  tq_model   model;
  bit [71:0] words [RECORD_WORDS * MAX_RECORDS];
  int        passed;
  int        failed;

  function automatic void check(string name, longint actual, longint expected);
    if (actual == expected) begin
      passed++;
    end else begin
      failed++;
      $display("MISMATCH %s: got %0d (0x%0h), expected %0d (0x%0h)", name, actual, actual,
               expected, expected);
    end
  endfunction

  // First block of a case file, for checks on search alone
  function automatic void first_block(string name, output bit [71:0] beats[8],
                                      output int unsigned lambda);
    foreach (words[index])
      words[index] = '0;
    $readmemh(name, words);
    lambda = 32'(words[0][11:0]);
    for (int beat = 0; beat < 8; beat++)
      beats[beat] = words[1 + beat];
  endfunction

  function automatic void check_best_state(string name, int unsigned expected);
    bit [71:0]   beats [8];
    int unsigned lambda;
    tq_result_t  result;

    first_block({"tests/cases/", name, ".hex"}, beats, lambda);
    result = model.search(beats, lambda, 0);
    check({name, " best state"}, longint'(result.best_state), longint'(expected));
  endfunction

  // ============================================================
  // Search from the state table alone
  // ============================================================

  // A second search, written from the transitions of the state table
  // without branch classes or decision codes. Each destination keeps the
  // cheapest (source, magnitude) pair. The table gives no order for equal
  // metrics, so a survivor reached by a tie is flagged, and a block where
  // such a survivor could still win is not compared.
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_value(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  function automatic bit table_search(bit [71:0] beats[8], int unsigned lambda, int unsigned nc,
                                      output int unsigned cost, output int unsigned best_state,
                                      output int unsigned best_nonzero, output int unsigned best_zeros,
                                      output int unsigned best_levels[16]);
    bit              chroma    = (beats[0][59:58] == 2'd1) || (beats[0][59:58] == 2'd2);
    int unsigned     max_coeff = chroma ? 15 : 16;
    longint unsigned bit_cost  = 64'(lambda) * 16;
    bit              reached [16];
    bit              tied    [16];
    int unsigned     metric  [16];
    int unsigned     nonzero [16];
    int unsigned     zeros   [16];
    int unsigned     path    [16][16];

    foreach (reached[state]) begin
      reached[state] = (state == 0);
      tied[state]    = 0;
      metric[state]  = 0;
      nonzero[state] = 0;
      zeros[state]   = 0;
      foreach (path[state][position])
        path[state][position] = 0;
    end

    for (int step = 0; step < 16; step++) begin
      int unsigned position = 15 - step;
      bit          empty    = chroma && position == 0;
      bit [28:0]   field    = beats[position / 2][29 * (position % 2) +: 29];
      int unsigned scaled   = 32'(field[17:0]);
      int unsigned floor_value = 32'(field[27:18]);
      bit          negative = field[28];
      bit          next_reached [16];
      bit          next_tied    [16];
      int unsigned next_metric  [16];
      int unsigned next_nonzero [16];
      int unsigned next_zeros   [16];
      int unsigned next_path    [16][16];

      foreach (next_reached[state]) begin
        next_reached[state] = 0;
        next_tied[state]    = 0;
      end

      for (int source = 0; source < 16; source++) begin
        int unsigned phase = source / 4;
        int unsigned ones  = source % 4;

        if (!reached[source])
          continue;
        for (int option = 0; option < 3; option++) begin
          int unsigned magnitude;
          int unsigned code;
          int unsigned length = 0;
          int unsigned destination = source;
          int unsigned branch;
          int unsigned candidate;

          if (option == 0)
            magnitude = 0;
          else if (empty || (option == 1 && floor_value == 0))
            continue;
          else
            magnitude = floor_value + option - 1;
          code = 2 * magnitude + 32'(negative) - 2;

          // Transition and level length
          if (magnitude != 0) begin
            if (phase == 0 && ones < 3 && magnitude == 1) begin
              destination = source + 1;
              length      = 1;
            end else if (phase == 0) begin
              destination = 4 * ((magnitude <= 3) ? 1 : 2) + ones;
              length      = level_length((ones < 3) ? code - 2 : code, 0);
            end else if (phase == 1) begin
              destination = 4 * ((magnitude <= 3) ? 1 : 2) + ones;
              length      = level_length(code, 1);
            end else if (phase == 2) begin
              destination = 4 * ((magnitude <= 6) ? 2 : 3) + ones;
              length      = level_length(code, 2);
            end else begin
              length      = level_length(code, 3);
            end
          end

          branch    = empty ? 0 : saturate(longint'(distortion(scaled, magnitude)) + bit_cost * length);
          candidate = saturate(longint'(metric[source]) + longint'(branch));

          if (!next_reached[destination] || candidate < next_metric[destination]) begin
            next_reached[destination] = 1;
            next_tied[destination]    = tied[source];
            next_metric[destination]  = candidate;
            next_nonzero[destination] = nonzero[source] + ((magnitude != 0) ? 1 : 0);
            next_zeros[destination]   = zeros[source] +
                ((magnitude == 0 && source != 0 && !empty) ? 1 : 0);
            next_path[destination]    = path[source];
            next_path[destination][position] = magnitude;
          end else if (candidate == next_metric[destination]) begin
            next_tied[destination] = 1;
          end
        end
      end

      reached = next_reached;
      tied    = next_tied;
      metric  = next_metric;
      nonzero = next_nonzero;
      zeros   = next_zeros;
      path    = next_path;
    end

    // Block end, lower state index on a tie
    cost       = COST_MAX;
    best_state = 0;
    for (int state = 0; state < 16; state++) begin
      int unsigned lengths;
      int unsigned terminal;

      if (!reached[state])
        continue;
      lengths  = TOKEN_LENGTH[nc_class(nc)][nonzero[state]][state % 4] +
                 total_zeros_length(nonzero[state], zeros[state], max_coeff) +
                 run_before_estimate(nonzero[state], zeros[state]);
      terminal = saturate(longint'(metric[state]) + bit_cost * 64'(lengths));
      if (terminal < cost) begin
        cost       = terminal;
        best_state = state;
      end
    end
    best_nonzero = nonzero[best_state];
    best_zeros   = zeros[best_state];
    best_levels  = path[best_state];

    // A tied survivor matters only where its metric alone does not
    // already exceed the best terminal cost
    foreach (tied[state])
      if (reached[state] && tied[state] && metric[state] <= cost)
        return 0;
    return 1;
  endfunction

  task automatic run_random(int blocks);
    int compared = 0;

    for (int block = 0; block < blocks; block++) begin
      bit [71:0]   beats [8];
      int unsigned lambda;
      int unsigned nc = random_value(17);
      int unsigned kind = random_value(4);
      int unsigned best, best_state, best_nonzero, best_zeros;
      int unsigned best_levels [16];
      tq_result_t  result;
      int unsigned lambda_choice [6] = '{0, 1, 4, 16, 64, 255};
      string       label;

      lambda = (random_value(2) == 0) ? lambda_choice[random_value(6)] : random_value(256);
      for (int beat = 0; beat < 8; beat++) begin
        bit [28:0] field [2];
        for (int half = 0; half < 2; half++) begin
          int unsigned magnitude = 0;
          int unsigned floor_value;
          case (random_value(4))
            0: magnitude = 0;
            1: magnitude = random_value(384);
            2: magnitude = random_value(2048);
            default: magnitude = random_value(4096);
          endcase
          floor_value = (random_value(8) == 0) ? random_value(18) : magnitude >> 8;
          field[half] = {1'(random_value(2)), 10'(floor_value), 18'(magnitude)};
        end
        beats[beat] = {(beat == 0) ? make_header(kind, 0, 0, 0, 0, 0) : 14'b0, field[1], field[0]};
      end

      result = model.search(beats, lambda, nc);
      label  = $sformatf("random block %0d (kind %0d, lambda %0d, nC %0d)", block, kind, lambda, nc);
      if (!table_search(beats, lambda, nc, best, best_state, best_nonzero, best_zeros, best_levels))
        continue;

      compared++;
      check({label, " cost"}, longint'(result.cost), longint'(best));
      check({label, " best state"}, longint'(result.best_state), longint'(best_state));
      check({label, " TotalCoeff"}, longint'(result.total_coeff), longint'(best_nonzero));
      check({label, " total_zeros"}, longint'(result.total_zeros), longint'(best_zeros));
      for (int position = 0; position < 16; position++)
        check($sformatf("%s level %0d", label, position),
              longint'(result.levels_abs[position]), longint'(best_levels[position]));
    end

    // Too few blocks without ties would leave the comparison empty
    if (compared < blocks / 2) begin
      failed++;
      $display("MISMATCH only %0d of %0d random blocks were free of ties", compared, blocks);
    end
    $display("checked %0d of %0d random blocks against the state-table search", compared, blocks);
  endtask

  // ============================================================
  // Case files through run_block
  // ============================================================

  // A record of the older form stands for writes of LAMBDA and PIC_W
  // with its values. One that gives LAMBDA_C must find the registers
  // as the commands before it left them.
  function automatic bit record_registers(bit [71:0] control);
    if (!control[36]) begin
      lambda_register   = 32'(control[11:0]);
      lambda_c_register = 32'(control[11:0]);
      pic_w_register    = 32'(control[22:16]);
      return 1;
    end
    return lambda_register == 32'(control[11:0]) && lambda_c_register == 32'(control[35:24]) &&
           pic_w_register == 32'(control[22:16]);
  endfunction

  function automatic void command_write(bit [11:0] address, bit [31:0] data);
    case (address)
      ADDR_LAMBDA: begin
        lambda_register   = 32'(data[11:0]);
        lambda_c_register = 32'(data[11:0]);
      end
      ADDR_LAMBDA_C: lambda_c_register = 32'(data[11:0]);
      ADDR_PIC_W:    pic_w_register = 32'(data[6:0]);
      default: ;
    endcase
  endfunction

  // The ID is the bench's to check
  function automatic void command_read(string label, bit [11:0] address, bit [31:0] data);
    case (address)
      ADDR_LAMBDA:   check({label, " LAMBDA"}, longint'(data), longint'(lambda_register));
      ADDR_LAMBDA_C: check({label, " LAMBDA_C"}, longint'(data), longint'(lambda_c_register));
      ADDR_PIC_W:    check({label, " PIC_W"}, longint'(data), longint'(pic_w_register));
      default: ;
    endcase
  endfunction

  task automatic run_file(string name);
    int records = 0;
    int base    = 0;

    foreach (words[index])
      words[index] = '0;
    $readmemh(name, words);

    while (base + RECORD_WORDS <= $size(words)) begin
      bit [71:0]   control = words[base];
      bit [71:0]   beats [8];
      bit [63:0]   outputs [$];
      bit [63:0]   expected [$];
      bit          match;
      string       label = $sformatf("%s word %0d", name, base);

      // Commands
      if (control[71:68] == 4'h5) begin
        command_write(control[59:48], control[31:0]);
        base++;
        continue;
      end
      if (control[71:68] == 4'h6) begin
        command_read(label, control[59:48], control[31:0]);
        base++;
        continue;
      end
      if (control[71:68] == 4'h7) begin
        model.reset();
        lambda_register   = 0;
        lambda_c_register = 0;
        pic_w_register    = 32'h78;
        base++;
        continue;
      end
      if (control[71:68] != 4'hA)
        break;

      // Block record
      if (!record_registers(control)) begin
        failed++;
        $display("MISMATCH %s record %0d expects registers the commands did not leave", name, records);
      end
      for (int beat = 0; beat < 8; beat++)
        beats[beat] = words[base + 1 + beat];
      expected.push_back(words[base + 9][63:0]);
      if (words[base + 9][4:0] != 0) begin
        for (int beat = 0; beat < 4; beat++)
          expected.push_back(words[base + 10 + beat][63:0]);
      end

      model.run_block(beats, lambda_register, lambda_c_register, pic_w_register, outputs);

      match = (outputs.size() == expected.size());
      for (int beat = 0; match && beat < expected.size(); beat++)
        match = (outputs[beat] == expected[beat]);
      if (match) begin
        passed++;
      end else begin
        failed++;
        $display("MISMATCH %s record %0d", name, records);
        foreach (expected[beat])
          $display("  expected beat %0d %016h", beat, expected[beat]);
        foreach (outputs[beat])
          $display("  model    beat %0d %016h", beat, outputs[beat]);
      end
      records++;
      base += RECORD_WORDS;
    end

    if (records == 0) begin
      failed++;
      $display("MISMATCH %s holds no record", name);
    end else begin
      $display("checked %s: %0d records", name, records);
    end
  endtask

  initial begin
    bit [71:0]   beats [8];
    int unsigned lambda;
    tq_result_t  result;

    model = new();
    for (int index = 0; index < 68; index++)
      model.write_table(index, standard_token_word(index));

    // Table words
    check("token word 0", longint'(standard_token_word(0)), 'h31041);
    check("token word 5", longint'(standard_token_word(5)), 'h31042);
    check("token word 2", longint'(standard_token_word(2)), 'h0);
    check("token word 67", longint'(standard_token_word(67)), 'h329D0);

    // Stream of every case file
    for (int file = 0; file < CASE_FILES; file++)
      run_file(CASE_FILE[file]);

    // Neighbour counts left by the last macroblock of the stream, then reset
    check("luma nC after the stream", longint'(model.block_nc(make_header(0, 0, 0, 0, 1, 1))), 15);
    check("Cb nC after the stream", longint'(model.block_nc(make_header(1, 0, 0, 0, 1, 1))), 12);
    check("Cr nC after the stream", longint'(model.block_nc(make_header(2, 0, 0, 0, 1, 1))), 4);
    model.reset();
    check("luma nC after reset", longint'(model.block_nc(make_header(0, 0, 0, 0, 1, 1))), 0);
    check("Cb nC after reset", longint'(model.block_nc(make_header(1, 0, 0, 0, 1, 1))), 0);
    check("Cr nC after reset", longint'(model.block_nc(make_header(2, 0, 0, 0, 1, 1))), 0);

    // Lambda by kind, then the files of the chroma lambda
    check("lambda of luma", longint'(block_lambda(make_header(0, 0, 0, 0, 0, 0), 5, 900)), 5);
    check("lambda of Cb AC", longint'(block_lambda(make_header(1, 0, 0, 0, 0, 0), 5, 900)), 900);
    check("lambda of Cr AC", longint'(block_lambda(make_header(2, 0, 0, 0, 0, 0), 5, 900)), 900);
    check("lambda of kind 3", longint'(block_lambda(make_header(3, 0, 0, 0, 0, 0), 5, 900)), 5);
    for (int file = 0; file < LAMBDA_FILES; file++)
      run_file(LAMBDA_FILE[file]);

    // Best states of single blocks
    check_best_state("tie_code", 8);
    check_best_state("tie_rank", 12);
    check_best_state("tie_terminal", 4);
    check_best_state("tie_class", 8);
    check_best_state("trailing_ones", 7);
    check_best_state("floor_limits", 9);

    // Signed and unsigned levels
    first_block("tests/cases/floor_limits.hex", beats, lambda);
    result = model.search(beats, lambda, 0);
    check("floor_limits level 0", longint'(result.levels[0]), -1024);
    check("floor_limits magnitude 0", longint'(result.levels_abs[0]), 1024);
    check("floor_limits level 1", longint'(result.levels[1]), 1);

    // Random blocks against the state-table search
    run_random(RANDOM_BLOCKS);

    // Coeff_token class chosen by nC: 63 bits at nC 0 and 1, 53 bits from nC 8
    first_block("tests/cases/luma_full.hex", beats, lambda);
    result = model.search(beats, lambda, 1);
    check("luma_full cost at nC 1", longint'(result.cost), 1008);
    result = model.search(beats, lambda, 8);
    check("luma_full cost at nC 8", longint'(result.cost), 848);
    check("luma_full nC at nC 8", longint'(result.nc), 8);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0)
      $display("MODEL SELFTEST PASS");
    else
      $error("MODEL SELFTEST FAIL");
    $finish;
  end

endmodule
