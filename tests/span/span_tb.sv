// Unit testbench of the span buffer and the pilot checker.
module span_tb;
  import cpr_pkg::*;

  localparam int WORD_BITS = STREAM_BITS;
  localparam int MAX_WORDS = 128 * 12;

  // CLOCKS
  logic clk = 1'b0;
  logic core_on = 1'b1;                    // root gate of the testbench
  logic core_on_latch = 1'b1;
  logic clk_core;

  always #5 clk = !clk;

  always @(clk or core_on) begin
    if (!clk) begin
      core_on_latch = core_on;
    end
  end

  assign clk_core = clk & core_on_latch;

  // DUT
  logic                    clear = 1'b1;
  logic                    core_reset = 1'b1;
  logic [SPACING_BITS-1:0] pilot_spacing = 7'd8;
  logic [COUNT_BITS-1:0]   lock_threshold = 8'd16;
  logic [MISS_BITS-1:0]    miss_limit = 4'd4;
  logic                    wr_valid = 1'b0;
  logic [WORD_BITS-1:0]    wr_data = '0;
  logic                    dec_valid;
  logic [2*4*DEC_BITS-1:0] dec;
  logic                    out_open = 1'b1;
  logic                    span_boundary;
  logic                    out_valid;
  logic [WORD_BITS-1:0]    out_data;
  logic                    locked;
  logic [1:0]              pending_turn;
  logic [COUNT_BITS-1:0]   best_count;
  logic                    access_start = 1'b0;
  logic                    access_write = 1'b0;
  logic                    access_status = 1'b0;
  logic [6:0]              access_entry = '0;
  logic                    access_high = 1'b0;
  logic [63:0]             access_wdata = '0;
  logic                    access_done;
  logic [31:0]             access_rdata;

  span_pair dut (
    .clk,
    .clk_core,
    .clear,
    .core_reset,
    .scan_en (1'b0),
    .pilot_spacing,
    .lock_threshold,
    .miss_limit,
    .wr_valid,
    .wr_data,
    .dec_valid,
    .dec,
    .out_open,
    .span_boundary,
    .out_valid,
    .out_data,
    .locked,
    .pending_turn,
    .best_count,
    .access_start,
    .access_write,
    .access_status,
    .access_entry,
    .access_high,
    .access_wdata,
    .access_done,
    .access_rdata
  );

  // TILE PIPELINE STAND-IN
  // Register 12 holds the decision of a word four cycles after its write edge.
  function automatic logic [4*DEC_BITS-1:0] decide(input logic [31:0] symbol);
    return {symbol[24 +: DEC_BITS], symbol[16 +: DEC_BITS], symbol[8 +: DEC_BITS], symbol[0 +: DEC_BITS]};
  endfunction

  logic                    pipe_valid [5];
  logic [2*4*DEC_BITS-1:0] pipe_dec [5];

  always @(posedge clk_core) begin
    pipe_valid[0] <= wr_valid && !clear;
    pipe_dec[0]   <= {decide(wr_data[63:32]), decide(wr_data[31:0])};
    for (int k = 1; k < 5; k++) begin
      pipe_valid[k] <= pipe_valid[k-1] && !clear;
      pipe_dec[k]   <= pipe_dec[k-1];
    end
  end

  assign dec_valid = pipe_valid[4];
  assign dec       = pipe_dec[4];

  // STREAM AND PILOTS
  int unsigned seed;
  int          errors = 0;
  int          checked = 0;

  logic [63:0]          pilot [128];
  logic [WORD_BITS-1:0] sent [MAX_WORDS];        // transmitted
  logic [WORD_BITS-1:0] received [MAX_WORDS];    // after the channel slip
  logic [WORD_BITS-1:0] expected [MAX_WORDS];
  logic                 valid_pattern [MAX_WORDS*3];
  int                   words;
  int                   span_turn [16];          // channel turn of each transmitted span
  bit                   span_bad [16];           // pilots of the span replaced by data
  bit                   only_entry_zero;         // every word carries the pilots of entry 0

  function automatic logic [7:0] negate(input logic [7:0] value);
    return (value == 8'h80) ? 8'h7f : 8'(-value);
  endfunction

  function automatic logic [31:0] turn_symbol(input logic [31:0] s, input int turn);
    case (turn & 3)
      0:       return s;
      1:       return {negate(s[23:16]), s[31:24], negate(s[7:0]), s[15:8]};
      2:       return {negate(s[31:24]), negate(s[23:16]), negate(s[15:8]), negate(s[7:0])};
      default: return {s[23:16], negate(s[31:24]), s[7:0], negate(s[15:8])};
    endcase
  endfunction

  function automatic logic [WORD_BITS-1:0] turn_word(input logic [WORD_BITS-1:0] w, input int turn);
    logic [WORD_BITS-1:0] result;
    for (int s = 0; s < WORD_BITS / 32; s++) begin
      result[32*s +: 32] = turn_symbol(w[32*s +: 32], turn);
    end
    return result;
  endfunction

  function automatic logic [7:0] small_coordinate(input int limit);
    int value;
    value = int'($urandom_range(2 * limit)) - limit;
    return 8'(value);
  endfunction

  function automatic logic [31:0] small_symbol();
    return {small_coordinate(10), small_coordinate(10), small_coordinate(10), small_coordinate(10)};
  endfunction

  // A pilot has a coordinate of magnitude 20 or more, so that no small symbol matches it.
  function automatic logic [31:0] pilot_symbol();
    logic [31:0] s;
    int          big;
    s = {small_coordinate(31), small_coordinate(31), small_coordinate(31), small_coordinate(31)};
    big = 20 + int'($urandom_range(11));
    s[31:24] = ($urandom_range(1) != 0) ? 8'(big) : 8'(-big);
    return s;
  endfunction

  function automatic bit matches_entry(input logic [63:0] d, input logic [63:0] p);
    for (int t = 0; t < 4; t++) begin
      if (turn_symbol(d[31:0], t) == p[31:0] && turn_symbol(d[63:32], t) == p[63:32]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void make_pilots();
    pilot[0] = {pilot_symbol(), pilot_symbol()};
    for (int k = 1; k < 128; k++) begin
      do begin
        pilot[k] = {pilot_symbol(), pilot_symbol()};
      end while (matches_entry(pilot[k], pilot[0]));
    end
  endfunction

  function automatic bit is_pilot_word(input int span_word, input int spacing);
    if (span_word > LAST_PILOT_WORD) begin
      return 1'b0;
    end
    if (spacing <= 1) begin
      return 1'b1;
    end
    return (span_word % spacing) == 0;
  endfunction

  // Full-scale data in tiles 1 to 15, pilots or small symbols in tile 0.
  function automatic void make_stream(input int count, input int offset, input int spacing, input bit full_scale);
    int span_word;
    int span;
    words = count;
    for (int j = 0; j < count; j++) begin
      span_word = (offset + j) % 128;
      span = (offset + j) / 128;
      for (int s = 2; s < WORD_BITS / 32; s++) begin
        sent[j][32*s +: 32] = $urandom();
        if (full_scale && $urandom_range(3) == 0) begin
          sent[j][32*s + 24 +: 8] = 8'h80;
        end
      end
      if (only_entry_zero) begin
        sent[j][63:0] = pilot[0];
      end else if (is_pilot_word(span_word, spacing) && !span_bad[span]) begin
        sent[j][63:0] = pilot[span_word];
      end else begin
        sent[j][63:0] = {small_symbol(), small_symbol()};
      end
      received[j] = turn_word(sent[j], span_turn[span]);
    end
  endfunction

  // REFERENCE OF THE CHECKER, WORD BY WORD
  typedef enum int {SEARCH, ARMED, TEST, LOCKED} state_t;
  state_t model_state;
  int     model_pending;
  int     model_best;
  int     model_origin;
  int     model_miss;
  int     model_slips;
  int     model_losses;
  int     origin_after [MAX_WORDS];
  int     pending_after [MAX_WORDS];

  function automatic int count_matches(input logic [63:0] d, input logic [63:0] p, input int t);
    return int'(turn_symbol(d[31:0], t) == p[31:0]) + int'(turn_symbol(d[63:32], t) == p[63:32]);
  endfunction

  function automatic void run_model(input int spacing, input int threshold, input int limit);
    int counts [4];
    int span_word;
    int best_turn;
    int search_from;
    int applied;
    bit counted;
    model_state = SEARCH;
    model_pending = 0;
    model_best = 0;
    model_origin = 0;
    model_miss = 0;
    model_slips = 0;
    model_losses = 0;
    search_from = 0;
    span_word = 0;
    for (int j = 0; j < words; j++) begin
      if (model_state == ARMED && (j % 128) == model_origin) begin
        model_state = TEST;
      end
      counted = (model_state == TEST || model_state == LOCKED);
      span_word = (j - model_origin + 128) % 128;
      if (counted && is_pilot_word(span_word, spacing)) begin
        for (int t = 0; t < 4; t++) begin
          counts[t] = (span_word == 0 ? 0 : counts[t]) + count_matches(received[j][63:0], pilot[span_word], t);
        end
      end
      if (counted && span_word == LAST_PILOT_WORD) begin
        best_turn = 0;
        for (int t = 1; t < 4; t++) begin
          if (counts[t] > counts[best_turn]) begin
            best_turn = t;
          end
        end
        model_best = counts[best_turn];
        if (model_best >= threshold) begin
          if (model_state == LOCKED && best_turn != model_pending && model_slips < 255) begin
            model_slips++;
          end
          model_state = LOCKED;
          model_pending = best_turn;
          model_miss = 0;
        end else if (model_state == TEST) begin
          model_state = SEARCH;
          search_from = j + 3;
        end else begin
          model_miss = (model_miss == 15) ? 15 : model_miss + 1;
          if (limit != 0 && model_miss >= limit) begin
            model_state = SEARCH;
            model_losses = (model_losses == 255) ? 255 : model_losses + 1;
            search_from = j + 3;
          end
        end
      end else if (model_state == SEARCH && j >= search_from && matches_entry(received[j][63:0], pilot[0])) begin
        model_state = ARMED;
        model_origin = j % 128;
      end
      origin_after[j] = model_origin;
      pending_after[j] = model_pending;
    end

    // Word j is read when word j + 127 is written.
    applied = 0;
    for (int j = 0; j + 127 < words; j++) begin
      if ((j % 128) == origin_after[j + 126]) begin
        applied = pending_after[j + 126];
      end
      expected[j] = turn_word(received[j], applied);
    end
  endfunction

  // SCOREBOARD
  longint cycle = 0;
  int     written = 0;
  int     due_word [longint];
  bit     out_open_seen = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk_core) begin
    if (wr_valid && !clear) begin
      if (written >= 127) begin
        due_word[cycle + 4] = written - 127;
      end
      written = written + 1;
    end
    if (out_valid) begin
      if (!due_word.exists(cycle)) begin
        $error("out_valid at cycle %0d with no word due", cycle);
        errors++;
      end else begin
        if (out_data !== expected[due_word[cycle]]) begin
          $error("word %0d differs at cycle %0d: %h, expected %h", due_word[cycle], cycle,
                 out_data[127:0], expected[due_word[cycle]][127:0]);
          errors++;
        end
        checked++;
      end
    end else if (due_word.exists(cycle) && out_open_seen) begin
      $error("word %0d missing at cycle %0d", due_word[cycle], cycle);
      errors++;
    end
    if (due_word.exists(cycle)) begin
      due_word.delete(cycle);
    end
    out_open_seen = out_open;
  end

  // Inputs change 1 ns after the edge, so that no simulator can let a flop on a derived
  // clock see them at the edge itself.
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // ACCESSES
  logic access_busy = 1'b0;

  task automatic access(input bit write, input bit status, input int entry, input bit high,
                        input logic [63:0] data, output logic [31:0] result);
    while (access_busy) begin
      step();
    end
    access_busy = 1'b1;
    step();
    access_start  = 1'b1;
    access_write  = write;
    access_status = status;
    access_entry  = 7'(entry);
    access_high   = high;
    access_wdata  = data;
    step();
    access_start = 1'b0;
    while (!access_done) begin
      step();
    end
    result = access_rdata;
    access_busy = 1'b0;
  endtask

  task automatic write_pilots();
    logic [31:0] unused;
    for (int k = 0; k < 128; k++) begin
      access(1'b1, 1'b0, k, 1'b1, pilot[k], unused);
    end
  endtask

  task automatic check_pilot(input int entry, input bit high);
    logic [31:0] value;
    access(1'b0, 1'b0, entry, high, '0, value);
    if (value !== (high ? pilot[entry][63:32] : pilot[entry][31:0])) begin
      $error("pilot entry %0d word %0d reads %h", entry, high, value);
      errors++;
    end
  endtask

  task automatic check_status(input string name);
    logic [31:0] value;
    logic [31:0] want;
    access(1'b0, 1'b1, 0, 1'b0, '0, value);
    want = {8'(model_losses), 8'(model_slips), 8'(model_best), 5'd0, 2'(model_pending), model_state == LOCKED};
    if (value !== want) begin
      $error("%s: STATUS %h, expected %h", name, value, want);
      errors++;
    end
  endtask

  // SCENARIOS
  task automatic idle(input int cycles);
    repeat (cycles) begin
      step();
    end
  endtask

  task automatic apply_clear();
    core_on = 1'b1;
    idle(2);
    clear = 1'b1;
    idle(8);
    clear = 1'b0;
    written = 0;
  endtask

  task automatic drive_stream(input int percent);
    int j;
    j = 0;
    while (j < words) begin
      step();
      if (int'($urandom_range(99)) < percent) begin
        wr_valid = 1'b1;
        wr_data  = received[j];
        j++;
      end else begin
        wr_valid = 1'b0;
        wr_data  = '0;
      end
    end
    step();
    wr_valid = 1'b0;
    idle(20);
  endtask

  task automatic run(input string name, input int count, input int offset, input int spacing,
                     input int threshold, input int limit, input int percent, input bit full_scale);
    int errors_before;
    errors_before = errors;
    pilot_spacing  = 7'(spacing);
    lock_threshold = 8'(threshold);
    miss_limit     = 4'(limit);
    make_pilots();
    make_stream(count, offset, spacing, full_scale);
    run_model(spacing, threshold, limit);

    // Pilots go in while the root gate is shut, then the enable clear fetches entry 0.
    core_on = 1'b0;
    idle(4);
    write_pilots();
    check_pilot(0, 1'b0);
    check_pilot(0, 1'b1);
    apply_clear();
    checked = 0;
    fork
      drive_stream(percent);
      begin
        for (int k = 0; k < 6; k++) begin
          idle(int'($urandom_range(300)));
          check_pilot(int'($urandom_range(127)), 1'($urandom_range(1)));
        end
      end
    join
    check_status(name);
    if (dut.origin !== 7'(model_origin)) begin
      $error("%s: origin %0d, expected %0d", name, dut.origin, model_origin);
      errors++;
    end
    if (checked != count - 127) begin
      $error("%s: %0d words checked of %0d", name, checked, count - 127);
      errors++;
    end
    $display("%s: %0d words, lock %0d turn %0d best %0d, %0d errors", name, checked,
             model_state == LOCKED, model_pending, model_best, errors - errors_before);
  endtask

  task automatic set_turns(input int turns [9]);
    for (int s = 0; s < 16; s++) begin
      span_turn[s] = turns[s < 9 ? s : 8];
    end
  endtask

  initial begin
    if ($test$plusargs("vcd")) begin
      $dumpfile("span_tb.vcd");
      $dumpvars(0, span_tb);
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int s = 0; s < 16; s++) begin
      span_turn[s] = 0;
      span_bad[s] = 1'b0;
    end

    // Reset, then the clear with the root gate shut at once: entry 0 must still be fetched.
    core_on = 1'b1;
    idle(6);
    core_reset = 1'b0;
    idle(8);
    clear = 1'b0;
    core_on = 1'b0;
    idle(6);
    if (dut.u_checker.entry_zero_ready !== 1'b1) begin
      $error("entry 0 was not fetched behind the shut root gate");
      errors++;
    end

    set_turns('{1, 1, 1, 3, 3, 0, 2, 2, 1});
    run("slips_full_rate", 128 * 8 + 40, 5, 8, 16, 4, 100, 1'b0);

    set_turns('{2, 2, 2, 1, 1, 1, 0, 3, 3});
    run("spacing3_random_valid", 128 * 7, 127, 3, 40, 4, 60, 1'b0);

    set_turns('{0, 1, 2, 3, 0, 3, 2, 1, 0});
    run("spacing1_every_span", 128 * 8, 0, 1, 200, 4, 100, 1'b1);

    set_turns('{3, 3, 3, 3, 3, 1, 1, 1, 1});
    span_bad[3] = 1'b1;
    span_bad[4] = 1'b1;
    run("lost_lock", 128 * 9, 64, 8, 20, 2, 80, 1'b0);
    span_bad[3] = 1'b0;
    span_bad[4] = 1'b0;

    // The search restarts three words after word 111 at full rate.
    set_turns('{0, 0, 0, 0, 0, 0, 0, 0, 0});
    only_entry_zero = 1'b1;
    run("search_restart", 128 * 5, 0, 8, 16, 4, 100, 1'b0);
    only_entry_zero = 1'b0;

    set_turns('{1, 1, 1, 1, 1, 1, 1, 1, 1});
    run("threshold_zero_limit", 128 * 6, 100, 0, 0, 0, 100, 1'b1);

    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule
