// Testbench of the tile's input registers, which hold their word on every cycle without a valid word.
module tile_hold_tb;
  import cpr_pkg::*;

  // DUT
  logic                        clk = 1'b0;
  logic                        in_clear = 1'b1;
  logic                        in_valid = 1'b0;
  logic [TILE_BITS-1:0]        in_data = '0;
  logic [TRIG_BITS-1:0]        in_cos = '0;
  logic [TRIG_BITS-1:0]        in_sin = '0;
  logic [SCALE_BITS-1:0]       in_inv_scale = 8'd64;
  logic [RADIUS_BITS-1:0]      in_radius_sq = 10'd32;
  logic [CLIP_BITS-1:0]        in_clip_max = 4'd2;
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
  int          cycles = 6000;
  int          errors = 0;
  int          checks = 0;

  function automatic void check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("FAIL  cycle %0d: %s", cycle, what);
      end
    end
  endfunction

  // REFERENCE
  function automatic int coordinate(input logic [SYMBOL_BITS-1:0] symbol, input int k);
    logic signed [7:0] value;
    value = symbol[31-8*k -: 8];
    return int'(value);
  endfunction

  function automatic int sat8(input int value);
    if (value > 127) begin
      return 127;
    end
    if (value < -128) begin
      return -128;
    end
    return value;
  endfunction

  function automatic logic [SYMBOL_BITS-1:0] rotate(input logic [SYMBOL_BITS-1:0] symbol, input int c, input int s);
    logic [SYMBOL_BITS-1:0] result;
    for (int pol = 0; pol < 2; pol++) begin
      int i;
      int q;
      i = coordinate(symbol, 2 * pol);
      q = coordinate(symbol, 2 * pol + 1);
      result[31-16*pol -: 8] = 8'(sat8((i * c + q * s + 256) >>> 9));
      result[23-16*pol -: 8] = 8'(sat8((q * c - i * s + 256) >>> 9));
    end
    return result;
  endfunction

  // The last word taken by register 5, and every rotation that a taken word can put on out_rot_data
  bit                     word_taken = 1'b0;
  logic [TILE_BITS-1:0]   taken_data;
  logic [TRIG_BITS-1:0]   taken_cos;
  logic [TRIG_BITS-1:0]   taken_sin;
  bit                     produced [logic [SYMBOL_BITS+1:0]];
  bit                     output_live = 1'b0;
  logic                   clear_at_edge;     // the tile's own clear, which also clocks register 5

  // Coverage of the cycles that the stuck load would change
  int held_in_clear = 0;                    // register 5 clocked by the clear with no word
  int held_with_change = 0;                 // of those, with other symbols at the tile input
  int held_while_idle = 0;

  // STIMULUS
  // Clears mostly of 8 cycles, as the top sends them, and some of 1 to 10, mostly without a word,
  // and valid patterns from sparse to dense. Every cycle carries new symbols and a new broadcast.
  int clear_left = 4;
  int valid_percent = 50;
  bit no_clears = 1'b0;             // only the first clear, for the coverage check

  task automatic drive();
    if (clear_left > 0) begin
      clear_left--;
    end else if (!no_clears && $urandom_range(99) == 0) begin
      clear_left = ($urandom_range(3) == 0) ? int'($urandom_range(1, 10)) : 8;
    end
    if (cycle % 500 == 0) begin
      valid_percent = int'($urandom_range(5, 95));
    end
    in_clear = clear_left > 0;
    if (in_clear) begin
      in_valid = $urandom_range(9) == 0;
    end else begin
      in_valid = int'($urandom_range(99)) < valid_percent;
    end
    for (int w = 0; w < TILE_BITS / 32; w++) begin
      in_data[32*w +: 32] = $urandom;
    end
    in_cos = TRIG_BITS'(int'($urandom_range(1022)) - 511);
    in_sin = TRIG_BITS'(int'($urandom_range(1022)) - 511);
    if ($urandom_range(7) == 0) begin
      in_inv_scale = SCALE_BITS'($urandom);
    end
  endtask

  // CHECK
  // Register 5 of every lane must hold the last word taken, and out_rot_data may only show the
  // rotation of a taken word, with the broadcast that it was taken with.
  logic [SYMBOL_BITS-1:0] register_symbol [LANES];
  logic [TRIG_BITS-1:0]   register_cos [LANES];
  logic [TRIG_BITS-1:0]   register_sin [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_probe
    assign register_symbol[lane] = dut.g_lane[lane].u_rotator.symbol_q;
    assign register_cos[lane]    = dut.g_lane[lane].u_rotator.cosine_q;
    assign register_sin[lane]    = dut.g_lane[lane].u_rotator.sine_q;
  end

  task automatic check_registers();
    logic [SYMBOL_BITS-1:0] shown;
    for (int lane = 0; lane < LANES; lane++) begin
      if (word_taken) begin
        check(register_symbol[lane] === taken_data[lane*SYMBOL_BITS +: SYMBOL_BITS],
              $sformatf("lane %0d register 5 symbol %h, last word taken %h", lane, register_symbol[lane],
                        taken_data[lane*SYMBOL_BITS +: SYMBOL_BITS]));
        check(register_cos[lane] === taken_cos,
              $sformatf("lane %0d register 5 cosine %h, last word taken with %h", lane, register_cos[lane],
                        taken_cos));
        check(register_sin[lane] === taken_sin,
              $sformatf("lane %0d register 5 sine %h, last word taken with %h", lane, register_sin[lane],
                        taken_sin));
      end
      if (output_live) begin
        shown = out_rot_data[lane*SYMBOL_BITS +: SYMBOL_BITS];
        check(produced.exists({2'(lane), shown}),
              $sformatf("lane %0d out_rot_data %h is the rotation of no word taken", lane, shown));
      end
    end
  endtask

  // Called after the edge that ends a cycle, with that cycle's inputs still applied
  task automatic take();
    if (in_valid) begin
      word_taken = 1'b1;
      taken_data = in_data;
      taken_cos = in_cos;
      taken_sin = in_sin;
      for (int lane = 0; lane < LANES; lane++) begin
        produced[{2'(lane), rotate(in_data[lane*SYMBOL_BITS +: SYMBOL_BITS], int'($signed(in_cos)),
                                   int'($signed(in_sin)))}] = 1'b1;
      end
    end else if (word_taken && clear_at_edge) begin
      held_in_clear++;
      if (in_data[SYMBOL_BITS-1:0] !== taken_data[SYMBOL_BITS-1:0]) begin
        held_with_change++;
      end
    end else if (word_taken) begin
      held_while_idle++;
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($value$plusargs("cycles=%d", cycles));
    no_clears = $test$plusargs("no_clears");
    void'($urandom(seed));

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      check_registers();
      clear_at_edge = dut.clear;
      drive();
      @(posedge clk);
      #1;
      take();
      if (out_rot_valid) begin
        output_live = 1'b1;
      end
    end

    $display("COVER register 5 clocked by a clear without a word: %0d cycles, %0d with new symbols offered",
             held_in_clear, held_with_change);
    $display("COVER register 5 idle without a word: %0d cycles", held_while_idle);
    if (held_with_change == 0) begin
      $display("FAIL  no clear met new symbols at the tile input");
      errors++;
    end
    if (errors == 0 && checks > 0) begin
      $display("PASS seed %0d, %0d checks", seed, checks);
    end else begin
      $display("FAIL seed %0d: %0d errors in %0d checks", seed, errors, checks);
    end
    $finish;
  end

endmodule
