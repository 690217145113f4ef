// Scan shift testbench of the tile netlist.
module tile_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 2;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;    // shift at 100 MHz

  cpr_tile dut (
    .clk           (clk),
    .in_clear      (1'b0),
    .in_valid      (1'b0),
    .in_clip_max   ('0),
    .in_cos        ('0),
    .in_data       ('0),
    .in_inv_scale  ('0),
    .in_radius_sq  ('0),
    .in_sin        ('0),
    .out_dec_valid (),
    .out_err_valid (),
    .out_rot_valid (),
    .out_dec       (),
    .out_err       (),
    .out_rot_data  (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_check #(.CHAINS(CHAINS)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
