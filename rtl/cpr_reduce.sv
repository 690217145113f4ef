// Adder tree from the tile error sums to the total error of the carrier loop.
module cpr_reduce
  import cpr_pkg::*;
(
  input  logic                             clk_core,
  input  logic                             clear,
  input  logic [COLUMNS-1:0]               column_clear,  // the clear of each column's north strip
  input  logic                             scan_en,
  input  logic [COLUMNS-1:0]               column_valid,  // register 14 valid of each column
  input  logic [TILES*TILE_ERR_BITS-1:0]   tile_error,    // tile t in bits TILE_ERR_BITS*t+...
  output logic                             error_valid,   // register 17
  output logic signed [ERR_BITS-1:0]       error
);

  localparam int ROWS = TILES / COLUMNS;
  localparam int HALVES = 2;
  localparam int HALF_COLUMNS = COLUMNS / HALVES;
  localparam int COLUMN_SUM_BITS = TILE_ERR_BITS + 1;  // two rows
  localparam int HALF_SUM_BITS = COLUMN_SUM_BITS + 2;  // four columns

  // REGISTER 15
  logic signed [COLUMN_SUM_BITS-1:0] column_sum [COLUMNS];
  logic [HALVES-1:0]                 column_sum_valid;

  for (genvar c = 0; c < COLUMNS; c++) begin : column
    logic                              sum_clock;
    logic signed [COLUMN_SUM_BITS-1:0] sum;
    logic signed [COLUMN_SUM_BITS-1:0] sum_q;

    always_comb begin
      sum = '0;
      for (int r = 0; r < ROWS; r++) begin
        sum = sum + COLUMN_SUM_BITS'(signed'(tile_error[TILE_ERR_BITS*(COLUMNS*r+c) +: TILE_ERR_BITS]));
      end
    end

    cpr_clock_gate u_gate_sum (
      .clk         (clk_core),
      .enable      (column_valid[c] | column_clear[c]),
      .test_enable (scan_en),
      .gated_clk   (sum_clock)
    );

    always_ff @(posedge sum_clock) begin
      sum_q <= sum;
    end

    assign column_sum[c] = sum_q;
  end

  // All columns carry the same valid pattern, so each half takes the valid of its first column.
  always_ff @(posedge clk_core) begin
    for (int h = 0; h < HALVES; h++) begin
      if (clear)
        column_sum_valid[h] <= 1'b0;
      else
        column_sum_valid[h] <= column_valid[HALF_COLUMNS*h];
    end
  end

  // REGISTER 16
  logic signed [HALF_SUM_BITS-1:0] half_sum [HALVES];
  logic                            half_sum_valid;

  for (genvar h = 0; h < HALVES; h++) begin : half
    logic                            sum_clock;
    logic signed [HALF_SUM_BITS-1:0] sum;
    logic signed [HALF_SUM_BITS-1:0] sum_q;

    always_comb begin
      sum = '0;
      for (int c = 0; c < HALF_COLUMNS; c++) begin
        sum = sum + HALF_SUM_BITS'(column_sum[HALF_COLUMNS*h+c]);
      end
    end

    cpr_clock_gate u_gate_sum (
      .clk         (clk_core),
      .enable      (column_sum_valid[h] | clear),
      .test_enable (scan_en),
      .gated_clk   (sum_clock)
    );

    always_ff @(posedge sum_clock) begin
      sum_q <= sum;
    end

    assign half_sum[h] = sum_q;
  end

  always_ff @(posedge clk_core) begin
    if (clear)
      half_sum_valid <= 1'b0;
    else
      half_sum_valid <= column_sum_valid[0];
  end

  // REGISTER 17
  logic                       total_clock;
  logic signed [ERR_BITS-1:0] total;

  always_comb begin
    total = '0;
    for (int h = 0; h < HALVES; h++) begin
      total = total + ERR_BITS'(half_sum[h]);
    end
  end

  cpr_clock_gate u_gate_total (
    .clk         (clk_core),
    .enable      (half_sum_valid | clear),
    .test_enable (scan_en),
    .gated_clk   (total_clock)
  );

  always_ff @(posedge total_clock) begin
    error <= total;
  end

  always_ff @(posedge clk_core) begin
    if (clear)
      error_valid <= 1'b0;
    else
      error_valid <= half_sum_valid;
  end

endmodule
