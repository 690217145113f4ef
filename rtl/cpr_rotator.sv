// Phase rotation of one lane, registers 5 to 7.
module cpr_rotator import cpr_pkg::*; (
  input  logic                   clk_5,
  input  logic                   clk_6,
  input  logic                   clk_7,
  input  logic                   load,        // register S valid
  input  logic [SYMBOL_BITS-1:0] symbol,
  input  logic [TRIG_BITS-1:0]   cosine,
  input  logic [TRIG_BITS-1:0]   sine,
  output logic [SYMBOL_BITS-1:0] rotated
);

  localparam int COORD_BITS = SYMBOL_BITS / 4;
  localparam int DIGITS     = COORD_BITS / 2;                // radix-4 Booth digits of a coordinate
  localparam int ROW_BITS   = TRIG_BITS + 1;                 // up to twice the cosine or sine
  localparam int SUM_BITS   = COORD_BITS + TRIG_BITS + 1;    // I c + Q s + 256 reaches 2^17
  localparam int ROUND_BIT  = 9;

  // Each row enters the tree as {~sign, low bits}, which is its value plus 2^(ROW_BITS-1). The correction
  // word takes those offsets of all 2 * DIGITS rows back and adds the rounding constant 256.
  function automatic logic [SUM_BITS-1:0] correction();
    logic [SUM_BITS-1:0] word;
    word = SUM_BITS'(1) << (ROUND_BIT - 1);
    for (int j = 0; j < DIGITS; j++)
      word = word - (SUM_BITS'(2) << (ROW_BITS - 1 + 2 * j));
    return word;
  endfunction

  localparam logic [SUM_BITS-1:0] CORRECTION = correction();

  function automatic logic [ROW_BITS-1:0] booth_row(input logic [2:0] window,
                                                    input logic [TRIG_BITS-1:0] multiplicand,
                                                    input logic negate);
    logic                one;
    logic                two;
    logic [ROW_BITS-1:0] magnitude;
    logic [ROW_BITS-1:0] row;
    one       = window[1] ^ window[0];
    two       = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
    magnitude = one ? {multiplicand[TRIG_BITS-1], multiplicand} : two ? {multiplicand, 1'b0} : '0;
    row       = (window[2] ^ negate) ? ~magnitude : magnitude;
    return {~row[ROW_BITS-1], row[ROW_BITS-2:0]};
  endfunction

  function automatic logic [SUM_BITS-1:0] csa_sum(input logic [SUM_BITS-1:0] a,
                                                  input logic [SUM_BITS-1:0] b,
                                                  input logic [SUM_BITS-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [SUM_BITS-1:0] csa_carry(input logic [SUM_BITS-1:0] a,
                                                    input logic [SUM_BITS-1:0] b,
                                                    input logic [SUM_BITS-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // REGISTER 5
  // Loaded on valid words alone, which keeps the multipliers quiet on idle cycles and during a clear.
  logic [SYMBOL_BITS-1:0] symbol_q;
  logic [TRIG_BITS-1:0]   cosine_q;
  logic [TRIG_BITS-1:0]   sine_q;

  always_ff @(posedge clk_5) begin
    if (load) begin
      symbol_q <= symbol;
      cosine_q <= cosine;
      sine_q   <= sine;
    end
  end

  // PRODUCTS, REGISTER 6
  // Each of the four sums of a symbol (I c + Q s and Q c - I s of both polarizations) is kept in
  // carry-save form, so that the carry-propagate adder falls into stage 7.
  logic [SUM_BITS-1:0] saved_sum [4];     // X in-phase, X quadrature, Y in-phase, Y quadrature
  logic [SUM_BITS-1:0] saved_carry [4];

  for (genvar term = 0; term < 4; term++) begin : g_term
    localparam int POL        = term / 2;
    localparam bit QUADRATURE = (term % 2) == 1;
    localparam int FIRST_MSB  = SYMBOL_BITS - 1 - (2 * POL + (QUADRATURE ? 1 : 0)) * COORD_BITS;
    localparam int SECOND_MSB = SYMBOL_BITS - 1 - (2 * POL + (QUADRATURE ? 0 : 1)) * COORD_BITS;

    logic [COORD_BITS:0]   first_operand;    // coordinate with a zero below it
    logic [COORD_BITS:0]   second_operand;
    logic [DIGITS-1:0]     first_negative;
    logic [DIGITS-1:0]     second_negative;
    logic [SUM_BITS-1:0]   row [2*DIGITS+1];
    logic [SUM_BITS-1:0]   level_1 [6];
    logic [SUM_BITS-1:0]   level_2 [4];
    logic [SUM_BITS-1:0]   level_3 [2];

    // I c + Q s, or Q c + I (-s)
    assign first_operand  = {symbol_q[FIRST_MSB -: COORD_BITS], 1'b0};
    assign second_operand = {symbol_q[SECOND_MSB -: COORD_BITS], 1'b0};

    // Booth rows
    // The +1 of a negated row goes into a free low bit of the next row.
    for (genvar j = 0; j < DIGITS; j++) begin : g_row
      logic [SUM_BITS-1:0] first_increment;
      logic [SUM_BITS-1:0] second_increment;

      assign first_negative[j]  = first_operand[2*j+2];
      assign second_negative[j] = second_operand[2*j+2] ^ QUADRATURE;

      if (j == 0) begin : g_none
        assign first_increment  = '0;
        assign second_increment = '0;
      end else begin : g_previous
        assign first_increment  = SUM_BITS'(first_negative[j-1]) << (2 * j - 2);
        assign second_increment = SUM_BITS'(second_negative[j-1]) << (2 * j - 2);
      end

      assign row[j]          = (SUM_BITS'(booth_row(first_operand[2*j+2 -: 3], cosine_q, 1'b0)) << (2 * j))
                               | first_increment;
      assign row[DIGITS + j] = (SUM_BITS'(booth_row(second_operand[2*j+2 -: 3], sine_q, QUADRATURE)) << (2 * j))
                               | second_increment;
    end

    assign row[2*DIGITS] = CORRECTION
                           | (SUM_BITS'({first_negative[DIGITS-1] & second_negative[DIGITS-1],
                                         first_negative[DIGITS-1] ^ second_negative[DIGITS-1]}) << (2 * DIGITS - 2));

    // Wallace tree, nine rows to two
    for (genvar k = 0; k < 3; k++) begin : g_level_1
      assign level_1[2*k]   = csa_sum(row[3*k], row[3*k+1], row[3*k+2]);
      assign level_1[2*k+1] = csa_carry(row[3*k], row[3*k+1], row[3*k+2]);
    end

    for (genvar k = 0; k < 2; k++) begin : g_level_2
      assign level_2[2*k]   = csa_sum(level_1[3*k], level_1[3*k+1], level_1[3*k+2]);
      assign level_2[2*k+1] = csa_carry(level_1[3*k], level_1[3*k+1], level_1[3*k+2]);
    end

    assign level_3[0] = csa_sum(level_2[0], level_2[1], level_2[2]);
    assign level_3[1] = csa_carry(level_2[0], level_2[1], level_2[2]);

    always_ff @(posedge clk_6) begin
      saved_sum[term]   <= csa_sum(level_3[0], level_3[1], level_2[3]);
      saved_carry[term] <= csa_carry(level_3[0], level_3[1], level_2[3]);
    end
  end

  // ADD, ROUND HALF UP AND SATURATE, REGISTER 7
  // The rounding constant is already in the sum, so the shift alone rounds.
  function automatic logic [COORD_BITS-1:0] saturate(input logic [SUM_BITS-1:0] sum,
                                                     input logic [SUM_BITS-1:0] carry);
    logic signed [SUM_BITS-1:0]           total;
    logic signed [SUM_BITS-ROUND_BIT-1:0] rounded;
    total   = sum + carry;
    rounded = (SUM_BITS-ROUND_BIT)'(total >>> ROUND_BIT);
    if (rounded > (SUM_BITS-ROUND_BIT)'(127))
      return COORD_BITS'(127);
    if (rounded < -(SUM_BITS-ROUND_BIT)'(128))
      return COORD_BITS'(-128);
    return rounded[COORD_BITS-1:0];
  endfunction

  always_ff @(posedge clk_7) begin
    for (int term = 0; term < 4; term++)
      rotated[SYMBOL_BITS-1-term*COORD_BITS -: COORD_BITS] <= saturate(saved_sum[term], saved_carry[term]);
  end

endmodule
