// Unit testbench of the error reduction against a three-stage cycle model.
module reduce_tb;
  import cpr_pkg::*;

  logic                           clk_core = 1'b0;
  logic                           clear;
  logic                           scan_en;
  logic [COLUMNS-1:0]             column_valid;
  logic [TILES*TILE_ERR_BITS-1:0] tile_error;
  logic                           error_valid;
  logic signed [ERR_BITS-1:0]     error;

  cpr_reduce u_dut (
    .clk_core     (clk_core),
    .clear        (clear),
    .column_clear ({COLUMNS{clear}}),
    .scan_en      (scan_en),
    .column_valid (column_valid),
    .tile_error   (tile_error),
    .error_valid  (error_valid),
    .error        (error)
  );

  always #5 clk_core = ~clk_core;

  // CYCLE MODEL
  // Each stage is a valid and the total it will deliver.
  bit     stage_valid [3];
  longint stage_total [3];
  int     errors = 0;
  int     checks = 0;
  int     extremes = 0;

  function automatic longint total_of();
    longint sum = 0;
    for (int t = 0; t < TILES; t++) begin
      longint value;
      value = longint'(tile_error[TILE_ERR_BITS*t +: TILE_ERR_BITS]);
      if (value >= (longint'(1) << (TILE_ERR_BITS - 1)))
        value -= longint'(1) << TILE_ERR_BITS;
      sum += value;
    end
    return sum;
  endfunction

  task automatic model_edge();
    for (int k = 2; k > 0; k--) begin
      stage_valid[k] = stage_valid[k-1] && !clear;
      stage_total[k] = stage_total[k-1];
    end
    stage_valid[0] = column_valid[0] && !clear;
    stage_total[0] = total_of();
  endtask

  task automatic compare();
    checks++;
    if (error_valid !== stage_valid[2] || (error_valid && longint'(error) !== stage_total[2])) begin
      errors++;
      if (errors <= 10)
        $display("MISMATCH cycle %0d: valid %b/%b error %0d/%0d", checks, error_valid, stage_valid[2], error, stage_total[2]);
    end
  endtask

  task automatic step();
    @(negedge clk_core);
    model_edge();
    @(posedge clk_core);
    #1;
    compare();
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    scan_en = 1'b0;
    column_valid = '0;
    tile_error = '0;
    clear = 1'b1;
    repeat (3) begin
      @(negedge clk_core);
      model_edge();
    end
    @(posedge clk_core);
    #1;
    clear = 1'b0;

    for (int n = 0; n < 4000; n++) begin
      column_valid = {COLUMNS{$urandom_range(0, 2) != 0}};
      case ($urandom_range(0, 9))
        0: begin
          for (int t = 0; t < TILES; t++) begin
            tile_error[TILE_ERR_BITS*t +: TILE_ERR_BITS] = {1'b1, {(TILE_ERR_BITS - 1){1'b0}}};
          end
          extremes++;
        end
        1: begin
          for (int t = 0; t < TILES; t++) begin
            tile_error[TILE_ERR_BITS*t +: TILE_ERR_BITS] = {1'b0, {(TILE_ERR_BITS - 1){1'b1}}};
          end
          extremes++;
        end
        default: begin
          for (int t = 0; t < TILES; t++) begin
            tile_error[TILE_ERR_BITS*t +: TILE_ERR_BITS] = TILE_ERR_BITS'($urandom);
          end
        end
      endcase
      clear = ($urandom_range(0, 199) == 0);
      step();
    end

    if (errors == 0)
      $display("PASS reduce: %0d cycles compared, %0d full-scale words", checks, extremes);
    else
      $display("FAIL reduce: %0d mismatches in %0d cycles", errors, checks);
    $finish;
  end

endmodule
