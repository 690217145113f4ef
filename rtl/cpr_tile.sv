// One tile of the carrier phase recovery, LANES lanes from register 5 to register 14.
module cpr_tile import cpr_pkg::*; (
  input  logic                        clk,
  input  logic                        in_clear,
  input  logic                        in_valid,
  input  logic [TILE_BITS-1:0]        in_data,
  input  logic [TRIG_BITS-1:0]        in_cos,
  input  logic [TRIG_BITS-1:0]        in_sin,
  input  logic [SCALE_BITS-1:0]       in_inv_scale,
  input  logic [RADIUS_BITS-1:0]      in_radius_sq,
  input  logic [CLIP_BITS-1:0]        in_clip_max,
  output logic                        out_rot_valid,
  output logic [TILE_BITS-1:0]        out_rot_data,
  output logic                        out_dec_valid,
  output logic [LANES*4*DEC_BITS-1:0] out_dec,
  output logic                        out_err_valid,
  output logic [TILE_ERR_BITS-1:0]    out_err,
  input  logic                        scan_en,
  input  logic [TILE_CHAINS-1:0]      scan_in,
  output logic [TILE_CHAINS-1:0]      scan_out
);

  localparam int LANE_ERR_BITS = 15;
  localparam int FIRST         = 5;    // register numbers of the tile
  localparam int LAST          = 14;

  // CLEAR AND VALID PIPELINE
  // These flops run on the free clock, because a gated valid would hold a stale 1 through a clear.
  logic              clear;
  logic [LAST:FIRST] valid;

  always_ff @(posedge clk) begin
    clear <= in_clear;
  end

  // The slicer's assertions start with the first clear. From a random start state the pipeline
  // can hold a valid word of unrelated stage values until then.
  logic checks_on = 1'b0;   // assertions only

  always_ff @(posedge clk) begin
    checks_on <= checks_on | clear;
  end

  always_ff @(posedge clk) begin
    if (clear)
      valid <= '0;
    else
      valid <= {valid[LAST-1:FIRST], in_valid};
  end

  assign out_rot_valid = valid[7];
  assign out_dec_valid = valid[12];
  assign out_err_valid = valid[14];

  // LEAF CLOCK GATES
  logic [LAST:FIRST] stage_enable;
  logic [LAST:FIRST] stage_clk;

  assign stage_enable = {valid[LAST-1:FIRST], in_valid} | {(LAST-FIRST+1){clear}};

  for (genvar stage = FIRST; stage <= LAST; stage++) begin : g_gate
    cpr_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // LANES
  logic signed [LANE_ERR_BITS-1:0] lane_error [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [SYMBOL_BITS-1:0] rotated;
    logic [SYMBOL_BITS-1:0] rotated_8;
    logic [SYMBOL_BITS-1:0] rotated_9;
    logic [SYMBOL_BITS-1:0] rotated_10;
    logic [SYMBOL_BITS-1:0] rotated_11;
    logic [4*DEC_BITS-1:0]  slicer_decision;

    cpr_rotator u_rotator (
      .clk_5   (stage_clk[5]),
      .clk_6   (stage_clk[6]),
      .clk_7   (stage_clk[7]),
      .load    (in_valid),
      .symbol  (in_data[lane*SYMBOL_BITS +: SYMBOL_BITS]),
      .cosine  (in_cos),
      .sine    (in_sin),
      .rotated (rotated)
    );

    assign out_rot_data[lane*SYMBOL_BITS +: SYMBOL_BITS] = rotated;

    // Rotated symbol delay line
    always_ff @(posedge stage_clk[8]) begin
      rotated_8 <= rotated;
    end

    always_ff @(posedge stage_clk[9]) begin
      rotated_9 <= rotated_8;
    end

    always_ff @(posedge stage_clk[10]) begin
      rotated_10 <= rotated_9;
    end

    always_ff @(posedge stage_clk[11]) begin
      rotated_11 <= rotated_10;
    end

    cpr_slicer u_slicer (
      .clk_8     (stage_clk[8]),
      .clk_9     (stage_clk[9]),
      .clk_10    (stage_clk[10]),
      .clk_11    (stage_clk[11]),
      .valid_10  (valid[10] & checks_on),
      .rotated   (rotated),
      .inv_scale (in_inv_scale),
      .radius_sq (in_radius_sq),
      .clip_max  (in_clip_max),
      .decision  (slicer_decision)
    );

    cpr_detector #(
      .LANE_ERR_BITS (LANE_ERR_BITS)
    ) u_detector (
      .clk_12          (stage_clk[12]),
      .clk_13          (stage_clk[13]),
      .rotated         (rotated_11),
      .slicer_decision (slicer_decision),
      .decision        (out_dec[lane*4*DEC_BITS +: 4*DEC_BITS]),
      .error           (lane_error[lane])
    );
  end

  // TILE ERROR, REGISTER 14
  // The register is only as wide as LANES needs and is sign-extended to the port, so that no two of
  // its bits are always equal.
  localparam int SUM_BITS = LANE_ERR_BITS + (LANES > 2 ? 2 : LANES - 1);

  logic signed [SUM_BITS-1:0] error_sum;
  logic signed [SUM_BITS-1:0] tile_error;

  always_comb begin
    error_sum = '0;
    for (int lane = 0; lane < LANES; lane++)
      error_sum = error_sum + SUM_BITS'(lane_error[lane]);
  end

  always_ff @(posedge stage_clk[14]) begin
    tile_error <= error_sum;
  end

  assign out_err = TILE_ERR_BITS'(tile_error);

  // SCAN
  // Chains are stitched in the layout flow.
  assign scan_out = '0;

endmodule
