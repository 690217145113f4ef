// Span buffer and checker wired as in the top level.
module span_pair import cpr_pkg::*; (
  input  logic                    clk,
  input  logic                    clk_core,
  input  logic                    clear,
  input  logic                    core_reset,
  input  logic                    scan_en,
  input  logic [SPACING_BITS-1:0] pilot_spacing,
  input  logic [COUNT_BITS-1:0]   lock_threshold,
  input  logic [MISS_BITS-1:0]    miss_limit,
  input  logic                    wr_valid,
  input  logic [STREAM_BITS-1:0]  wr_data,
  input  logic                    dec_valid,
  input  logic [2*4*DEC_BITS-1:0] dec,
  input  logic                    out_open,
  output logic                    span_boundary,
  output logic                    out_valid,
  output logic [STREAM_BITS-1:0]  out_data,
  output logic                    locked,
  output logic [1:0]              pending_turn,
  output logic [COUNT_BITS-1:0]   best_count,
  input  logic                    access_start,
  input  logic                    access_write,
  input  logic                    access_status,
  input  logic [6:0]              access_entry,
  input  logic                    access_high,
  input  logic [63:0]             access_wdata,
  output logic                    access_done,
  output logic [31:0]             access_rdata
);

  logic [6:0] wr_addr;
  logic [6:0] origin;
  logic                    dec_valid_q;
  logic [2*4*DEC_BITS-1:0] dec_q;

  always_ff @(posedge clk_core) begin
    dec_valid_q <= dec_valid && !clear;
    dec_q <= dec;
  end

  cpr_span u_span (
    .clk_core,
    .clear,
    .column_clear ({COLUMNS{clear}}),
    .scan_en,
    .wr_valid,
    .column_valid ({COLUMNS{wr_valid}}),
    .wr_data,
    .wr_addr,
    .origin,
    .pending_turn,
    .out_open,
    .span_boundary,
    .out_valid,
    .out_data
  );

  cpr_checker u_checker (
    .clk,
    .clk_core,
    .clear,
    .core_reset,
    .scan_en,
    .pilot_spacing,
    .lock_threshold,
    .miss_limit,
    .wr_valid,
    .wr_addr,
    .dec_valid    (dec_valid_q),
    .dec          (dec_q),
    .origin,
    .pending_turn,
    .locked,
    .best_count,
    .access_start,
    .access_write,
    .access_status,
    .access_entry,
    .access_high,
    .access_wdata,
    .access_done,
    .access_rdata
  );

endmodule
