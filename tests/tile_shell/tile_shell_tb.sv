// Testbench of the tile's decisions at the shell radius, against cases from the reference model.
module tile_shell_tb;
  import cpr_pkg::*;

  localparam int MAX_CASES   = 8192;
  localparam int START       = 8;    // first cycle with a case, after the clear
  localparam int DEC_DELAY   = 8;    // register S to register 12
  localparam int SCALE_DELAY = 3;    // cycle after S in which stage 8 reads the scale
  localparam int SHELL_DELAY = 6;    // the same for the radius and clip bound at stage 11

  // DUT
  logic                        clk = 1'b0;
  logic                        in_clear = 1'b1;
  logic                        in_valid = 1'b0;
  logic [TILE_BITS-1:0]        in_data = '0;
  logic [TRIG_BITS-1:0]        in_cos = '0;
  logic [TRIG_BITS-1:0]        in_sin = '0;
  logic [SCALE_BITS-1:0]       in_inv_scale = '0;
  logic [RADIUS_BITS-1:0]      in_radius_sq = '0;
  logic [CLIP_BITS-1:0]        in_clip_max = '0;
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

  // CASES
  logic [RADIUS_BITS-1:0]      case_radius [MAX_CASES];
  logic [CLIP_BITS-1:0]        case_clip [MAX_CASES];
  logic [SCALE_BITS-1:0]       case_scale [MAX_CASES];
  logic [TRIG_BITS-1:0]        case_cos [MAX_CASES];
  logic [TRIG_BITS-1:0]        case_sin [MAX_CASES];
  logic [TILE_BITS-1:0]        case_data [MAX_CASES];
  logic [LANES*4*DEC_BITS-1:0] case_decision [MAX_CASES];
  int                          cases = 0;

  task automatic read_cases(input string file);
    int descriptor;
    int fields;
    descriptor = $fopen(file, "r");
    if (descriptor == 0) begin
      $display("FAIL  cannot open %s", file);
      return;
    end
    while (cases < MAX_CASES) begin
      fields = $fscanf(descriptor, "%h %h %h %h %h %h %h\n", case_radius[cases], case_clip[cases],
                       case_scale[cases], case_cos[cases], case_sin[cases], case_data[cases],
                       case_decision[cases]);
      if (fields != 7) begin
        break;
      end
      cases++;
    end
    $fclose(descriptor);
  endtask

  int cycle = 0;
  int errors = 0;
  int checks = 0;
  int lane_errors [LANES];

  function automatic void check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("FAIL  cycle %0d: %s", cycle, what);
      end
    end
  endfunction

  // DRIVE
  // One case a cycle. Its scale and radius reach the tile in the cycles in which stages 8 and 11 read
  // them, so that every case meets its own settings.
  task automatic drive(input int t);
    int index;
    in_clear = t < 4;
    index = t - START;
    in_valid = index >= 0 && index < cases;
    if (in_valid) begin
      in_data = case_data[index];
      in_cos = case_cos[index];
      in_sin = case_sin[index];
    end
    index = t - START - SCALE_DELAY;
    if (index >= 0 && index < cases) begin
      in_inv_scale = case_scale[index];
    end
    index = t - START - SHELL_DELAY;
    if (index >= 0 && index < cases) begin
      in_radius_sq = case_radius[index];
      in_clip_max = case_clip[index];
    end
  endtask

  // CHECK
  function automatic string point(input logic [4*DEC_BITS-1:0] decision);
    logic signed [DEC_BITS-1:0] value [4];
    for (int k = 0; k < 4; k++) begin
      value[k] = decision[4*DEC_BITS-1-DEC_BITS*k -: DEC_BITS];
    end
    return $sformatf("(%0d, %0d, %0d, %0d)", value[0], value[1], value[2], value[3]);
  endfunction

  task automatic check_lane(input bit condition, input int lane, input string what);
    if (!condition) begin
      lane_errors[lane]++;
    end
    check(condition, what);
  endtask

  task automatic check_outputs(input int p);
    int index;
    index = p - START - DEC_DELAY;
    if (p < 4) begin
      return;
    end
    check(out_dec_valid === (index >= 0 && index < cases), "out_dec_valid");
    if (index < 0 || index >= cases) begin
      return;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      logic [4*DEC_BITS-1:0] shown;
      logic [4*DEC_BITS-1:0] wanted;
      shown = out_dec[lane*4*DEC_BITS +: 4*DEC_BITS];
      wanted = case_decision[index][lane*4*DEC_BITS +: 4*DEC_BITS];
      check_lane(shown === wanted, lane,
                 $sformatf("case %0d lane %0d decision %s, the model gives %s at radius_sq %0d", index, lane,
                           point(shown), point(wanted), case_radius[index]));
    end
  endtask

  initial begin
    string file;
    foreach (lane_errors[lane]) begin
      lane_errors[lane] = 0;
    end
    if (!$value$plusargs("cases=%s", file)) begin
      $fatal(1, "no +cases file");
    end
    read_cases(file);

    for (cycle = 0; cycle < START + cases + DEC_DELAY + 4; cycle++) begin
      @(negedge clk);
      check_outputs(cycle);
      drive(cycle);
      @(posedge clk);
    end

    if (cases == 0) begin
      $display("FAIL  no cases read");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS %0d cases, %0d checks", cases, checks);
    end else begin
      string by_lane;
      by_lane = "";
      for (int lane = 0; lane < LANES; lane++) begin
        by_lane = $sformatf("%s, lane %0d: %0d", by_lane, lane, lane_errors[lane]);
      end
      $display("FAIL %0d errors in %0d checks%s", errors, checks, by_lane);
    end
    $finish;
  end

endmodule
