// Testbench of the tile's clear, which drops every word in its valid pipeline and clocks every stage.
module tile_clear_tb;
  import cpr_pkg::*;

  localparam int FIRST     = 5;     // register numbers of the tile
  localparam int LAST      = 14;
  localparam int ROT_DELAY = 3;     // register S to register 7
  localparam int DEC_DELAY = 8;     // to register 12
  localparam int ERR_DELAY = 10;    // to register 14
  localparam int BURST     = 16;    // words of a directed trial, more than the pipeline holds
  localparam int LEAD      = 4;     // cycles of a trial before its burst
  localparam int TRIAL     = LEAD + BURST + ERR_DELAY + 14;
  localparam int DIRECTED_START = 8;
  localparam int MAX_CYCLES = 20000;

  // DUT
  logic                        clk = 1'b0;
  logic                        in_clear = 1'b1;
  logic                        in_valid = 1'b0;
  logic [TILE_BITS-1:0]        in_data = '0;
  logic [TRIG_BITS-1:0]        in_cos = '0;
  logic [TRIG_BITS-1:0]        in_sin = '0;
  logic [SCALE_BITS-1:0]       in_inv_scale = 8'd64;
  logic [RADIUS_BITS-1:0]      in_radius_sq = 10'd1023;
  logic [CLIP_BITS-1:0]        in_clip_max = 4'd15;
  logic                        out_rot_valid;
  logic [TILE_BITS-1:0]        out_rot_data;
  logic                        out_dec_valid;
  logic [LANES*4*DEC_BITS-1:0] out_dec;
  logic                        out_err_valid;
  logic [TILE_ERR_BITS-1:0]    out_err;
  logic                        scan_en = 1'b0;
  logic [TILE_CHAINS-1:0]      scan_in = '0;
  logic [TILE_CHAINS-1:0]      scan_out;

  cpr_tile dut (.*);

  always #5 clk = ~clk;

  int unsigned seed = 1;
  int          cycle = 0;
  int          random_cycles = 4000;
  int          errors = 0;
  int          checks = 0;

  // Failures by kind, so that a flood of one kind leaves room for the first of the other
  typedef enum int {VALID, STAGE_CLOCK} failure_t;
  int failures [2];

  function automatic void check(input bit condition, input failure_t kind, input string what);
    checks++;
    if (!condition) begin
      errors++;
      failures[kind]++;
      if (failures[kind] <= 10) begin
        $display("FAIL  cycle %0d: %s", cycle, what);
      end
    end
  endfunction

  // HISTORY
  bit valid_history [MAX_CYCLES];
  bit clear_history [MAX_CYCLES];

  // REFERENCE
  // The tile registers in_clear, so an in_clear in cycle m clears the valid pipeline at edge m + 2,
  // the word offered in cycle m + 1 included. A word taken in cycle n reaches its output in cycle
  // n + delay and is lost if a clear acts at an edge from n + 1 to n + delay.
  function automatic bit cleared_between(input int first_edge, input int last_edge);
    for (int m = first_edge - 2; m <= last_edge - 2; m++) begin
      if (m >= 0 && clear_history[m]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Before the first clear the pipeline holds whatever it started with, so that output is not judged.
  function automatic bit judged(input int p, input int delay);
    return p - delay >= 0 || cleared_between(0, p);
  endfunction

  function automatic bit expected(input int p, input int delay);
    int n;
    n = p - delay;
    if (n < 0) begin
      return 1'b0;
    end
    return valid_history[n] && !cleared_between(n + 1, p);
  endfunction

  // Coverage: words that a clear dropped, by the output that would have shown them
  int dropped [3];

  function automatic void check_valid(input int p, input int delay, input int index, input logic shown,
                                      input string name);
    bit wanted;
    if (!judged(p, delay)) begin
      return;
    end
    wanted = expected(p, delay);
    check(shown === wanted, VALID, $sformatf("%s %b, expected %b%s", name, shown, wanted,
                                      (p - delay >= 0 && valid_history[p - delay] && !wanted) ?
                                      ", the word was cleared" : ""));
    if (p - delay >= 0 && valid_history[p - delay] && !wanted) begin
      dropped[index]++;
    end
  endfunction

  // STAGE CLOCKS
  // Every gated stage clock must pass the edge at which a clear acts, with or without a word.
  int ticks [LAST+1];
  int ticks_seen [LAST+1];

  for (genvar stage = FIRST; stage <= LAST; stage++) begin : g_tick
    initial begin
      ticks[stage] = 0;
      ticks_seen[stage] = 0;
    end

    always @(posedge dut.stage_clk[stage]) begin
      ticks[stage]++;
    end
  end

  task automatic check_outputs(input int p);
    if (p >= 2 && clear_history[p - 2]) begin
      for (int stage = FIRST; stage <= LAST; stage++) begin
        check(ticks[stage] != ticks_seen[stage], STAGE_CLOCK,
              $sformatf("stage %0d clock held at the clear's edge", stage));
      end
    end
    for (int stage = FIRST; stage <= LAST; stage++) begin
      ticks_seen[stage] = ticks[stage];
    end
    check_valid(p, ROT_DELAY, 0, out_rot_valid, "out_rot_valid");
    check_valid(p, DEC_DELAY, 1, out_dec_valid, "out_dec_valid");
    check_valid(p, ERR_DELAY, 2, out_err_valid, "out_err_valid");
  endtask

  // STIMULUS
  // Directed trials first: a burst of words at full rate, met by a clear of each length from 1 to 10
  // at each offset from before the burst to after its last word has left. Random traffic with
  // clears of 1 to 10 cycles follows.
  localparam int FIRST_OFFSET = -LEAD;
  localparam int OFFSETS      = LEAD + BURST + ERR_DELAY;
  localparam int TRIALS       = 10 * OFFSETS;

  int directed_cycles = DIRECTED_START + TRIALS * TRIAL;
  bit no_clears = 1'b0;     // only the first clear, for the coverage check

  int clear_left = 0;
  int valid_percent = 50;

  task automatic drive(input int t);
    for (int w = 0; w < TILE_BITS / 32; w++) begin
      in_data[32*w +: 32] = $urandom;
    end
    in_cos = TRIG_BITS'(int'($urandom_range(1022)) - 511);
    in_sin = TRIG_BITS'(int'($urandom_range(1022)) - 511);
    in_clear = t < 4;
    in_valid = 1'b0;
    if (t >= DIRECTED_START && t < directed_cycles) begin
      int trial;
      int position;
      int clear_start;
      int clear_length;
      trial = (t - DIRECTED_START) / TRIAL;
      position = (t - DIRECTED_START) % TRIAL - LEAD;
      clear_start = FIRST_OFFSET + trial % OFFSETS;
      clear_length = 1 + trial / OFFSETS;
      in_valid = position >= 0 && position < BURST;
      in_clear = !no_clears && position >= clear_start && position < clear_start + clear_length;
    end else if (t >= directed_cycles) begin
      if (clear_left > 0) begin
        clear_left--;
      end else if (!no_clears && $urandom_range(49) == 0) begin
        clear_left = ($urandom_range(3) == 0) ? int'($urandom_range(1, 10)) : 8;
      end
      if (t % 400 == 0) begin
        valid_percent = int'($urandom_range(5, 100));
      end
      in_clear = clear_left > 0;
      in_valid = int'($urandom_range(99)) < valid_percent;
    end
    valid_history[t] = in_valid;
    clear_history[t] = in_clear;
  endtask

  initial begin
    int cycles;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($value$plusargs("random_cycles=%d", random_cycles));
    no_clears = $test$plusargs("no_clears");
    void'($urandom(seed));
    cycles = directed_cycles + random_cycles;
    if (cycles > MAX_CYCLES - ERR_DELAY - 2) begin
      $fatal(1, "%0d cycles are more than the bench holds", cycles);
    end

    for (cycle = 0; cycle < cycles + ERR_DELAY + 2; cycle++) begin
      @(negedge clk);
      check_outputs(cycle);
      if (cycle < cycles) begin
        drive(cycle);
      end else begin
        in_valid = 1'b0;
        in_clear = 1'b0;
        valid_history[cycle] = 1'b0;
        clear_history[cycle] = 1'b0;
      end
      @(posedge clk);
    end

    $display("COVER words dropped by a clear: %0d at out_rot_valid, %0d at out_dec_valid, %0d at out_err_valid",
             dropped[0], dropped[1], dropped[2]);
    if (dropped[0] == 0 || dropped[1] == 0 || dropped[2] == 0) begin
      $display("FAIL  no word was dropped by a clear at some output");
      errors++;
    end
    if (errors == 0 && checks > 0) begin
      $display("PASS seed %0d, %0d checks", seed, checks);
    end else begin
      $display("FAIL seed %0d: %0d errors in %0d checks, %0d of output valids and %0d of stage clocks", seed,
               errors, checks, failures[VALID], failures[STAGE_CLOCK]);
    end
    $finish;
  end

endmodule
