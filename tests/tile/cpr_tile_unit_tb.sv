// Unit testbench of cpr_tile against a reference written from the arithmetic of the specification.
module cpr_tile_unit_tb;
  import cpr_pkg::*;

  localparam int CYCLES      = 6000;
  localparam int ROT_DELAY   = 3;    // register S to register 7
  localparam int DEC_DELAY   = 8;    // to register 12
  localparam int ERR_DELAY   = 10;   // to register 14
  localparam int SCALE_DELAY = 3;    // cycle after S in which stage 8 reads the scale
  localparam int SHELL_DELAY = 6;    // the same for the radius and clip bound at stage 11
  localparam int DIRECTED    = 7;

  // DUT
  logic                        clk = 1'b0;
  logic                        in_clear;
  logic                        in_valid;
  logic [TILE_BITS-1:0]        in_data;
  logic [TRIG_BITS-1:0]        in_cos;
  logic [TRIG_BITS-1:0]        in_sin;
  logic [SCALE_BITS-1:0]       in_inv_scale;
  logic [RADIUS_BITS-1:0]      in_radius_sq;
  logic [CLIP_BITS-1:0]        in_clip_max;
  logic                        out_rot_valid;
  logic [TILE_BITS-1:0]        out_rot_data;
  logic                        out_dec_valid;
  logic [LANES*4*DEC_BITS-1:0] out_dec;
  logic                        out_err_valid;
  logic [TILE_ERR_BITS-1:0]    out_err;
  logic                        scan_en;
  logic [TILE_CHAINS-1:0]      scan_in;
  logic [TILE_CHAINS-1:0]      scan_out;

  cpr_tile dut (.*);

  always #5 clk = ~clk;

  // REFERENCE
  function automatic int coordinate(input logic [SYMBOL_BITS-1:0] symbol, input int k);
    logic signed [7:0] value;
    value = symbol[31-8*k -: 8];
    return int'(value);
  endfunction

  function automatic int sat8(input int value);
    if (value > 127)
      return 127;
    if (value < -128)
      return -128;
    return value;
  endfunction

  function automatic logic [SYMBOL_BITS-1:0] reference_rotate(input logic [SYMBOL_BITS-1:0] symbol,
                                                              input int c,
                                                              input int s);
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

  function automatic logic [4*DEC_BITS-1:0] reference_slice(input logic [SYMBOL_BITS-1:0] rotated,
                                                            input int scale,
                                                            input int radius_sq,
                                                            input int clip_max);
    int n [4];
    int e [4];
    int worst;
    int sum;
    int norm;
    logic [4*DEC_BITS-1:0] result;
    worst = 0;
    sum = 0;
    norm = 0;
    for (int k = 0; k < 4; k++) begin
      int y;
      y = coordinate(rotated, k) * scale;
      n[k] = (y + 512) >>> 10;
      e[k] = y - 1024 * n[k];
      if ((e[k] < 0 ? -e[k] : e[k]) > (e[worst] < 0 ? -e[worst] : e[worst]))
        worst = k;
      sum += n[k];
    end
    if (sum % 2 != 0)
      n[worst] += (e[worst] >= 0) ? 1 : -1;
    for (int k = 0; k < 4; k++)
      norm += n[k] * n[k];
    if (norm > radius_sq) begin
      sum = 0;
      for (int k = 0; k < 4; k++) begin
        if (n[k] > clip_max)
          n[k] = clip_max;
        if (n[k] < -clip_max)
          n[k] = -clip_max;
        sum += n[k];
      end
      if (sum % 2 != 0) begin
        for (int k = 0; k < 4; k++) begin
          if (n[k] == clip_max || n[k] == -clip_max) begin
            n[k] += (n[k] > 0) ? -1 : 1;
            break;
          end
        end
      end
    end
    for (int k = 0; k < 4; k++)
      result[4*DEC_BITS-1-DEC_BITS*k -: DEC_BITS] = DEC_BITS'(n[k]);
    return result;
  endfunction

  function automatic int decision_coordinate(input logic [4*DEC_BITS-1:0] decision, input int k);
    logic signed [DEC_BITS-1:0] value;
    value = decision[4*DEC_BITS-1-DEC_BITS*k -: DEC_BITS];
    return int'(value);
  endfunction

  function automatic int reference_error(input logic [SYMBOL_BITS-1:0] rotated,
                                         input logic [4*DEC_BITS-1:0] decision);
    return coordinate(rotated, 1) * decision_coordinate(decision, 0)
         - coordinate(rotated, 0) * decision_coordinate(decision, 1)
         + coordinate(rotated, 3) * decision_coordinate(decision, 2)
         - coordinate(rotated, 2) * decision_coordinate(decision, 3);
  endfunction

  function automatic int largest_clip(input int radius_sq);
    int m;
    m = 0;
    while (4 * (m + 1) * (m + 1) <= radius_sq && m < 15)
      m++;
    return m;
  endfunction

  // STIMULUS HISTORY
  logic                        valid_history  [CYCLES];
  logic                        clear_history  [CYCLES];
  logic [TILE_BITS-1:0]        data_history   [CYCLES];
  int                          cos_history    [CYCLES];
  int                          sin_history    [CYCLES];
  int                          scale_history  [CYCLES];
  int                          radius_history [CYCLES];
  int                          clip_history   [CYCLES];

  int passed = 0;
  int failed = 0;
  int cycle  = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // A word taken in cycle n is lost if a clear reaches the valid pipeline at an edge from n + 1 to its
  // output cycle. An in_clear in cycle m acts at edge m + 2.
  function automatic bit survives(input int n, input int out_cycle);
    for (int m = n - 1; m <= out_cycle - 2; m++)
      if (m >= 0 && clear_history[m])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit expected(input int out_cycle, input int delay);
    int n;
    n = out_cycle - delay;
    return n >= 0 && valid_history[n] && survives(n, out_cycle);
  endfunction

  function automatic logic [SYMBOL_BITS-1:0] expected_rotated(input int n, input int lane);
    return reference_rotate(data_history[n][lane*SYMBOL_BITS +: SYMBOL_BITS], cos_history[n], sin_history[n]);
  endfunction

  function automatic logic [4*DEC_BITS-1:0] expected_decision(input int n, input int lane);
    return reference_slice(expected_rotated(n, lane), scale_history[n + SCALE_DELAY],
                           radius_history[n + SHELL_DELAY], clip_history[n + SHELL_DELAY]);
  endfunction

  // DIRECTED WORDS
  // Fields are the symbol, cosine, sine, scale, radius and clip bound, then the hand-computed rotated
  // symbol, decision and lane error. The words cover a plain rotation, a quarter turn, a parity tie, the
  // clip of (3,3,1,1) at radius 8, a clip that needs the parity step and two full-scale words with -128.
  typedef struct {
    logic [31:0] symbol;
    int          c;
    int          s;
    int          scale;
    int          radius_sq;
    int          clip_max;
    logic [31:0] rotated;
    int          decision [4];
    int          error;
  } directed_t;

  directed_t directed [DIRECTED];

  initial begin
    directed[0] = '{32'h64CE7F80, 511, 0, 64, 1023, 15, 32'h64CE7F80, '{7, -3, 8, -8}, -58};
    directed[1] = '{32'h64CE7F80, 0, 511, 64, 1023, 15, 32'hCE9C8081, '{-3, -7, -8, -8}, -58};
    directed[2] = '{32'h08F80000, 511, 0, 64, 1023, 15, 32'h08F80000, '{0, 0, 0, 0}, 0};
    directed[3] = '{32'h30301010, 511, 0, 64, 8, 1, 32'h30301010, '{1, 1, 1, 1}, 0};
    directed[4] = '{32'hE0D01000, 511, 0, 64, 8, 1, 32'hE0D01000, '{0, -1, 1, 0}, -32};
    directed[5] = '{32'h80808080, -511, -511, 255, 1023, 15, 32'h7F007F00, '{15, 0, 15, 0}, 0};
    directed[6] = '{32'h80648032, 511, 0, 255, 1023, 15, 32'h80648032, '{-15, 15, -15, 13}, 1334};
  end

  // The reference must agree with the hand-computed values before it judges the DUT
  initial begin
    #1;
    for (int d = 0; d < DIRECTED; d++) begin
      logic [4*DEC_BITS-1:0] decision;
      logic [31:0]           rotated;
      rotated  = reference_rotate(directed[d].symbol, directed[d].c, directed[d].s);
      decision = reference_slice(rotated, directed[d].scale, directed[d].radius_sq, directed[d].clip_max);
      check(rotated == directed[d].rotated, $sformatf("reference rotation of directed word %0d", d));
      for (int k = 0; k < 4; k++)
        check(decision_coordinate(decision, k) == directed[d].decision[k],
              $sformatf("reference decision of directed word %0d, coordinate %0d", d, k));
      check(reference_error(rotated, decision) == directed[d].error,
            $sformatf("reference error of directed word %0d", d));
    end
  end

  // DRIVE
  // Directed words go out one every other cycle on every lane, with their settings in the cycles in
  // which the stages read them. Random traffic follows, with random settings in every cycle, clears
  // and scan enable.
  localparam int RANDOM_START = 20 + 2 * DIRECTED + 20;

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic int directed_at(input int t);
    if (t >= 20 && t < 20 + 2 * DIRECTED && (t - 20) % 2 == 0)
      return (t - 20) / 2;
    return -1;
  endfunction

  int seed = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    void'($urandom(seed));
  end

  task automatic drive(input int t);
    int d;
    int radius;
    in_clear     = t < 4;
    in_valid     = 1'b0;
    in_data      = TILE_BITS'($urandom);
    in_cos       = TRIG_BITS'(random_range(-511, 511));
    in_sin       = TRIG_BITS'(random_range(-511, 511));
    in_inv_scale = 8'd64;
    in_radius_sq = 10'd1023;
    in_clip_max  = 4'd15;
    scan_en      = 1'b0;
    scan_in      = '0;

    d = directed_at(t);
    if (d >= 0) begin
      in_valid = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        in_data[lane*SYMBOL_BITS +: SYMBOL_BITS] = directed[d].symbol;
      in_cos = TRIG_BITS'(directed[d].c);
      in_sin = TRIG_BITS'(directed[d].s);
    end
    d = directed_at(t - SCALE_DELAY);
    if (d >= 0)
      in_inv_scale = SCALE_BITS'(directed[d].scale);
    d = directed_at(t - SHELL_DELAY);
    if (d >= 0) begin
      in_radius_sq = RADIUS_BITS'(directed[d].radius_sq);
      in_clip_max  = CLIP_BITS'(directed[d].clip_max);
    end

    if (t >= RANDOM_START && t < CYCLES - ERR_DELAY - 2) begin
      for (int w = 0; w < TILE_BITS / 32; w++)
        in_data[32*w +: 32] = $urandom;
      if ($urandom % 8 == 0) begin
        in_cos = TRIG_BITS'(($urandom % 2) ? 511 : -511);
        in_sin = TRIG_BITS'(($urandom % 2) ? 511 : -511);
      end
      if ($urandom % 16 == 0)
        in_data[SYMBOL_BITS-1:0] = 32'h80808080;
      in_valid     = ($urandom % 10) < 7;
      in_clear     = ($urandom % 100) < 2;
      radius       = random_range(0, 1023);
      in_inv_scale = SCALE_BITS'($urandom);
      in_radius_sq = RADIUS_BITS'(radius);
      in_clip_max  = CLIP_BITS'(largest_clip(radius));
      scan_en      = ($urandom % 20) == 0;
    end

    valid_history[t]  = in_valid;
    clear_history[t]  = in_clear;
    data_history[t]   = in_data;
    cos_history[t]    = int'($signed(in_cos));
    sin_history[t]    = int'($signed(in_sin));
    scale_history[t]  = int'(in_inv_scale);
    radius_history[t] = int'(in_radius_sq);
    clip_history[t]   = int'(in_clip_max);
  endtask

  // CHECK
  task automatic check_outputs(input int p);
    int n;
    if (p < 4)
      return;

    check(!$isunknown({out_rot_valid, out_dec_valid, out_err_valid}), "valid unknown");
    check(scan_out == '0, "scan_out not tied off");

    check(out_rot_valid == expected(p, ROT_DELAY), "out_rot_valid");
    if (out_rot_valid && expected(p, ROT_DELAY)) begin
      n = p - ROT_DELAY;
      for (int lane = 0; lane < LANES; lane++)
        check(out_rot_data[lane*SYMBOL_BITS +: SYMBOL_BITS] == expected_rotated(n, lane),
              $sformatf("rotated lane %0d: %h, expected %h", lane,
                        out_rot_data[lane*SYMBOL_BITS +: SYMBOL_BITS], expected_rotated(n, lane)));
      if (directed_at(n) >= 0)
        check(out_rot_data[SYMBOL_BITS-1:0] == directed[directed_at(n)].rotated, "directed rotation");
    end

    check(out_dec_valid == expected(p, DEC_DELAY), "out_dec_valid");
    if (out_dec_valid && expected(p, DEC_DELAY)) begin
      n = p - DEC_DELAY;
      for (int lane = 0; lane < LANES; lane++)
        check(out_dec[lane*4*DEC_BITS +: 4*DEC_BITS] == expected_decision(n, lane),
              $sformatf("decision lane %0d: %h, expected %h", lane,
                        out_dec[lane*4*DEC_BITS +: 4*DEC_BITS], expected_decision(n, lane)));
      if (directed_at(n) >= 0)
        for (int k = 0; k < 4; k++)
          check(decision_coordinate(out_dec[4*DEC_BITS-1:0], k) == directed[directed_at(n)].decision[k],
                "directed decision");
    end

    check(out_err_valid == expected(p, ERR_DELAY), "out_err_valid");
    if (out_err_valid && expected(p, ERR_DELAY)) begin
      int total;
      n = p - ERR_DELAY;
      total = 0;
      for (int lane = 0; lane < LANES; lane++)
        total += reference_error(expected_rotated(n, lane), expected_decision(n, lane));
      check(out_err == TILE_ERR_BITS'(total), $sformatf("tile error %0d, expected %0d",
                                                          $signed(out_err), total));
      if (directed_at(n) >= 0)
        check(total == LANES * directed[directed_at(n)].error, "directed error");
    end
  endtask

  initial begin
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs(cycle);
      drive(cycle);
      @(posedge clk);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0)
      $fatal(1, "tile unit test failed");
    $finish;
  end

endmodule
