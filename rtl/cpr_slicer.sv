// D4 slicer of one lane, registers 8 to 11, and the decision mux.
module cpr_slicer import cpr_pkg::*; (
  input  logic                    clk_8,
  input  logic                    clk_9,
  input  logic                    clk_10,
  input  logic                    clk_11,
  input  logic                    valid_10,    // assertions only
  input  logic [SYMBOL_BITS-1:0]  rotated,     // register 7
  input  logic [SCALE_BITS-1:0]   inv_scale,
  input  logic [RADIUS_BITS-1:0]  radius_sq,
  input  logic [CLIP_BITS-1:0]    clip_max,
  output logic [4*DEC_BITS-1:0]   decision     // XI highest
);

  localparam int COORD_BITS   = SYMBOL_BITS / 4;
  localparam int SCALED_BITS  = 16;
  localparam int ERROR_BITS   = 10;
  localparam int NEAREST_BITS = SCALED_BITS - ERROR_BITS + 1;   // -32..32
  localparam int POINT_BITS   = NEAREST_BITS;                   // d0 within -33..33
  localparam int NORM_BITS    = 13;

  function automatic logic [NORM_BITS-1:0] squared_norm(input logic signed [POINT_BITS-1:0] point [4]);
    logic [NORM_BITS-1:0] sum;
    sum = '0;
    for (int k = 0; k < 4; k++)
      sum = sum + NORM_BITS'(point[k] * point[k]);
    return sum;
  endfunction

  // SCALE, REGISTER 8
  logic signed [SCALED_BITS-1:0] scaled [4];

  for (genvar k = 0; k < 4; k++) begin : g_scale
    logic signed [COORD_BITS-1:0] coordinate;

    assign coordinate = rotated[SYMBOL_BITS-1-k*COORD_BITS -: COORD_BITS];

    always_ff @(posedge clk_8) begin
      scaled[k] <= coordinate * $signed({1'b0, inv_scale});
    end
  end

  // NEAREST INTEGER, WORST COORDINATE AND PARITY, REGISTER 9
  // The remainder of y + 512 over 1024, less 512, is just the low ten bits of y.
  logic signed [NEAREST_BITS-1:0] nearest_next [4];
  logic        [ERROR_BITS-1:0]   magnitude [4];
  logic        [3:0]              negative_next;
  logic        [1:0]              worst_low;
  logic        [1:0]              worst_high;
  logic        [ERROR_BITS-1:0]   largest_low;
  logic        [ERROR_BITS-1:0]   largest_high;
  logic        [1:0]              worst_next;
  logic                           odd_next;

  for (genvar k = 0; k < 4; k++) begin : g_round
    logic signed [SCALED_BITS-ERROR_BITS-1:0] whole;
    logic signed [ERROR_BITS-1:0]             remainder;
    logic signed [NEAREST_BITS-1:0]           carry;

    assign whole            = scaled[k][SCALED_BITS-1:ERROR_BITS];
    assign remainder        = scaled[k][ERROR_BITS-1:0];
    assign carry            = NEAREST_BITS'(remainder[ERROR_BITS-1]);
    assign nearest_next[k]  = whole + carry;
    assign negative_next[k] = remainder[ERROR_BITS-1];
    assign magnitude[k]     = negative_next[k] ? ERROR_BITS'(-remainder) : remainder;
  end

  // Ties go to the lower index
  assign worst_low    = (magnitude[1] > magnitude[0]) ? 2'd1 : 2'd0;
  assign largest_low  = (magnitude[1] > magnitude[0]) ? magnitude[1] : magnitude[0];
  assign worst_high   = (magnitude[3] > magnitude[2]) ? 2'd3 : 2'd2;
  assign largest_high = (magnitude[3] > magnitude[2]) ? magnitude[3] : magnitude[2];
  assign worst_next   = (largest_high > largest_low) ? worst_high : worst_low;

  assign odd_next = ^{nearest_next[0][0], nearest_next[1][0], nearest_next[2][0], nearest_next[3][0]};

  logic signed [NEAREST_BITS-1:0] nearest [4];
  logic        [3:0]              negative;    // sign of each coordinate's rounding error
  logic        [1:0]              worst;
  logic                           odd;

  always_ff @(posedge clk_9) begin
    nearest  <= nearest_next;
    negative <= negative_next;
    worst    <= worst_next;
    odd      <= odd_next;
  end

  // PARITY FIX, REGISTER 10
  logic signed [POINT_BITS-1:0] d0 [4];

  for (genvar k = 0; k < 4; k++) begin : g_parity
    logic signed [POINT_BITS-1:0] step;

    assign step = (odd && worst == 2'(k)) ? (negative[k] ? -POINT_BITS'(1) : POINT_BITS'(1)) : '0;

    always_ff @(posedge clk_10) begin
      d0[k] <= nearest[k] + step;
    end
  end

  // SHELL TEST
  logic [NORM_BITS-1:0] norm;
  logic                 outside_next;

  assign norm         = squared_norm(d0);
  assign outside_next = norm > NORM_BITS'(radius_sq);

  // CLAMP TO THE BOX
  logic signed [POINT_BITS-1:0] limit;
  logic signed [POINT_BITS-1:0] clamped [4];
  logic        [3:0]            at_limit;
  logic                         clamped_odd;

  assign limit = POINT_BITS'(clip_max);

  for (genvar k = 0; k < 4; k++) begin : g_clamp
    assign clamped[k]  = (d0[k] > limit) ? limit : (d0[k] < -limit) ? -limit : d0[k];
    assign at_limit[k] = (clamped[k] == limit) || (clamped[k] == -limit);
  end

  assign clamped_odd = ^{clamped[0][0], clamped[1][0], clamped[2][0], clamped[3][0]};

  // PARITY TOWARD ZERO
  // The clamped sum can only be odd if some coordinate was clamped, so one sits at the limit.
  logic        [3:0]            first_at_limit;
  logic signed [POINT_BITS-1:0] clipped_next [4];

  assign first_at_limit = at_limit & (~at_limit + 4'd1);

  for (genvar k = 0; k < 4; k++) begin : g_clip
    logic signed [POINT_BITS-1:0] toward_zero;

    assign toward_zero     = clamped[k][POINT_BITS-1] ? POINT_BITS'(1) : -POINT_BITS'(1);
    assign clipped_next[k] = (clamped_odd && first_at_limit[k]) ? clamped[k] + toward_zero : clamped[k];
  end

  // REGISTER 11
  logic [4*DEC_BITS-1:0] held_d0;   // six bits are enough inside the shell
  logic [4*DEC_BITS-1:0] clipped;
  logic                  outside;

  always_ff @(posedge clk_11) begin
    for (int k = 0; k < 4; k++) begin
      held_d0[4*DEC_BITS-1-k*DEC_BITS -: DEC_BITS] <= d0[k][DEC_BITS-1:0];
      clipped[4*DEC_BITS-1-k*DEC_BITS -: DEC_BITS] <= clipped_next[k][DEC_BITS-1:0];
    end
    outside <= outside_next;
  end

  // DECISION MUX
  assign decision = outside ? clipped : held_d0;

  // DECISION CHECKS
  // Checked as register 11 loads, against the radius that this stage used, because new settings can
  // reach the tile before the decision reaches register 12. Register 11 keeps six bits of d0 only.
  function automatic logic fits_decision(input logic signed [POINT_BITS-1:0] point [4]);
    logic fits;
    fits = 1'b1;
    for (int k = 0; k < 4; k++)
      fits = fits && point[k] >= -POINT_BITS'(31) && point[k] <= POINT_BITS'(31);
    return fits;
  endfunction

  logic signed [POINT_BITS-1:0] candidate [4];
  logic        [NORM_BITS-1:0]  candidate_norm;
  logic                         candidate_fits;

  for (genvar k = 0; k < 4; k++) begin : g_candidate
    assign candidate[k] = outside_next ? clipped_next[k] : d0[k];
  end

  assign candidate_norm = squared_norm(candidate);
  assign candidate_fits = fits_decision(candidate);

  always @(posedge clk_11) begin
    if (valid_10) begin
      assert (candidate_norm <= NORM_BITS'(radius_sq))
        else $error("decision outside the shell");
      assert (candidate_fits)
        else $error("decision does not fit six bits");
    end
  end

endmodule
