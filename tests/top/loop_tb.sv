// Unit testbench of the carrier loop against a cycle model written from the loop equations.
module loop_tb;
  import cpr_pkg::*;

  logic                        clk_core = 1'b0;
  logic                        clear;
  logic                        scan_en;
  logic                        word_taken;
  logic [SHIFT_BITS-1:0]       kp_shift;
  logic [SHIFT_BITS-1:0]       ki_shift;
  logic [FREQ_BITS-1:0]        init_freq;
  logic                        error_valid;
  logic signed [ERR_BITS-1:0]  error;
  logic signed [TRIG_BITS-1:0] cosine;
  logic signed [TRIG_BITS-1:0] sine;

  cpr_loop u_dut (
    .clk_core    (clk_core),
    .clear       (clear),
    .scan_en     (scan_en),
    .word_taken  (word_taken),
    .kp_shift    (kp_shift),
    .ki_shift    (ki_shift),
    .init_freq   (init_freq),
    .error_valid (error_valid),
    .error       (error),
    .cosine      (cosine),
    .sine        (sine)
  );

  always #5 clk_core = ~clk_core;

  // REFERENCE TABLE
  int quarter [256];

  initial begin
    for (int i = 0; i < 256; i++) begin
      real value;
      value = 512.0 * $sin(2.0 * 3.14159265358979 * (i + 0.5) / 1024.0);
      quarter[i] = $rtoi(value + 0.5);
      if (quarter[i] > 511)
        quarter[i] = 511;
    end
  end

  function automatic void trig_of(input int quadrant, input int low, input int high, output int c, output int s);
    case (quadrant)
      0: begin
        c = high;
        s = low;
      end
      1: begin
        c = -low;
        s = high;
      end
      2: begin
        c = -high;
        s = -low;
      end
      default: begin
        c = low;
        s = -high;
      end
    endcase
  endfunction

  // CYCLE MODEL
  longint model_phase;
  longint model_integral;
  longint model_proportional;
  bit     model_proportional_valid;
  bit     model_started;
  int     model_quadrant;
  int     model_low;
  int     model_high;
  int     model_cosine;
  int     model_sine;
  int     errors = 0;
  int     checks = 0;
  int     saturations = 0;

  function automatic longint signed_of(input longint value, input int bits);
    longint wrapped;
    wrapped = value & ((longint'(1) << bits) - 1);
    if (wrapped >= (longint'(1) << (bits - 1)))
      wrapped -= longint'(1) << bits;
    return wrapped;
  endfunction

  task automatic model_edge();
    longint next_phase;
    longint next_integral;
    longint next_proportional;
    bit     next_proportional_valid;
    bit     running;
    int     index;
    int     c;
    int     s;
    longint e;

    e = longint'(error);
    next_proportional = model_proportional;
    next_integral = model_integral;
    next_proportional_valid = 1'b0;
    if (error_valid) begin
      next_proportional = signed_of(e >>> kp_shift, PHASE_BITS);
      next_integral = model_integral + (e >>> ki_shift);
      if (next_integral > (longint'(1) << 23) - 1) begin
        next_integral = (longint'(1) << 23) - 1;
        saturations++;
      end
      if (next_integral < -(longint'(1) << 23)) begin
        next_integral = -(longint'(1) << 23);
        saturations++;
      end
      next_proportional_valid = 1'b1;
    end

    running = model_started || word_taken;
    next_phase = model_phase;
    if (running)
      next_phase = (model_phase + (model_integral >>> 8) + (model_proportional_valid ? model_proportional : 0)) & 16'hFFFF;

    trig_of(model_quadrant, model_low, model_high, c, s);
    model_cosine = c;
    model_sine = s;
    index = int'((model_phase >> 6) & 8'hFF);
    model_quadrant = int'((model_phase >> 14) & 2'h3);
    model_low = quarter[index];
    model_high = quarter[255 - index];

    model_phase = next_phase;
    model_integral = next_integral;
    model_proportional = next_proportional;
    model_proportional_valid = next_proportional_valid;
    model_started = running;

    if (clear) begin
      model_phase = 0;
      model_integral = signed_of(longint'(init_freq), FREQ_BITS);
      model_proportional = 0;
      model_proportional_valid = 1'b0;
      model_started = 1'b0;
    end
  endtask

  task automatic compare(input string where);
    checks++;
    if (u_dut.phase !== PHASE_BITS'(model_phase) || longint'(u_dut.integral) !== model_integral || int'(cosine) !== model_cosine || int'(sine) !== model_sine) begin
      errors++;
      if (errors <= 10)
        $display("MISMATCH %s: phase %h/%h integral %0d/%0d cosine %0d/%0d sine %0d/%0d", where, u_dut.phase, model_phase[15:0], u_dut.integral, model_integral, cosine, model_cosine, sine, model_sine);
    end
  endtask

  // STIMULUS
  task automatic step();
    @(negedge clk_core);
    model_edge();
    @(posedge clk_core);
    #1;
  endtask

  task automatic segment(input int cycles, input int idle, input int full_scale);
    clear = 1'b1;
    repeat (4) begin
      step();
    end
    clear = 1'b0;
    repeat (idle) begin
      step();
      compare("idle");
    end
    word_taken = 1'b1;
    step();
    compare("start");
    word_taken = 1'b0;
    for (int n = 0; n < cycles; n++) begin
      error_valid = ($urandom_range(0, 3) != 0);
      if (full_scale != 0)
        error = ERR_BITS'(n < cycles / 2 ? (1 << 20) - 1 : -(1 << 20));
      else
        error = ERR_BITS'($urandom);
      if (full_scale == 0 && $urandom_range(0, 63) == 0) begin
        kp_shift = SHIFT_BITS'($urandom);
        ki_shift = SHIFT_BITS'($urandom);
      end
      step();
      compare("run");
    end
    error_valid = 1'b0;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    scan_en = 1'b0;
    word_taken = 1'b0;
    error_valid = 1'b0;
    error = '0;
    kp_shift = 5'd4;
    ki_shift = 5'd12;
    init_freq = 24'h001234;
    clear = 1'b1;
    @(posedge clk_core);
    #1;

    segment(400, 5, 0);
    init_freq = FREQ_BITS'($urandom);
    kp_shift = 5'd0;
    ki_shift = 5'd0;
    segment(200, 0, 1);
    init_freq = FREQ_BITS'($urandom);
    kp_shift = 5'd31;
    ki_shift = 5'd31;
    segment(100, 3, 0);
    for (int k = 0; k < 8; k++) begin
      init_freq = FREQ_BITS'($urandom);
      kp_shift = SHIFT_BITS'($urandom);
      ki_shift = SHIFT_BITS'($urandom_range(0, 8));
      segment(500, $urandom_range(0, 6), 0);
    end

    if (saturations == 0) begin
      $display("FAIL: the integrator never saturated");
      errors++;
    end
    if (errors == 0)
      $display("PASS loop: %0d cycles compared, %0d saturations", checks, saturations);
    else
      $display("FAIL loop: %0d mismatches in %0d cycles", errors, checks);
    $finish;
  end

endmodule
