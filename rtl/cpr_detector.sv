// Decision-directed phase detector of one lane, registers 12 and 13.
module cpr_detector import cpr_pkg::*; #(
  parameter int LANE_ERR_BITS = 15                                // 4 * 128 * 31 < 2^14
) (
  input  logic                              clk_12,
  input  logic                              clk_13,
  input  logic [SYMBOL_BITS-1:0]            rotated,          // register 11 copy
  input  logic [4*DEC_BITS-1:0]             slicer_decision,
  output logic [4*DEC_BITS-1:0]             decision,         // register 12
  output logic signed [LANE_ERR_BITS-1:0]   error             // register 13
);

  localparam int COORD_BITS   = SYMBOL_BITS / 4;
  localparam int PRODUCT_BITS = COORD_BITS + DEC_BITS - 1;   // 128 * 31 fits

  // PRODUCTS, REGISTER 12
  // Pairs are XQ dXI, XI dXQ, YQ dYI and YI dYQ.
  logic signed [PRODUCT_BITS-1:0] product [4];

  for (genvar k = 0; k < 4; k++) begin : g_product
    localparam int PARTNER = k ^ 1;

    logic signed [COORD_BITS-1:0] coordinate;
    logic signed [DEC_BITS-1:0]   lattice;

    assign coordinate = rotated[SYMBOL_BITS-1-PARTNER*COORD_BITS -: COORD_BITS];
    assign lattice    = slicer_decision[4*DEC_BITS-1-k*DEC_BITS -: DEC_BITS];

    always_ff @(posedge clk_12) begin
      product[k] <= coordinate * lattice;
    end
  end

  always_ff @(posedge clk_12) begin
    decision <= slicer_decision;
  end

  // LANE ERROR, REGISTER 13
  logic signed [LANE_ERR_BITS-1:0] error_next;

  assign error_next = LANE_ERR_BITS'(product[0]) - LANE_ERR_BITS'(product[1])
                    + LANE_ERR_BITS'(product[2]) - LANE_ERR_BITS'(product[3]);

  always_ff @(posedge clk_13) begin
    error <= error_next;
  end

endmodule
