// Scan shift testbench of the placed top netlist with its tiles.
module top_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 25;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Both clocks shift together at 100 MHz, so chain 24 on pclk sees the same edges.
  always #5 clk = ~clk;

  cpr dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .in_valid  (1'b0),
    .in_data   ('0),
    .out_valid (),
    .out_data  (),
    .pclk      (clk),
    .presetn   (1'b1),
    .paddr     ('0),
    .psel      (1'b0),
    .penable   (1'b0),
    .pwrite    (1'b0),
    .pwdata    ('0),
    .prdata    (),
    .pready    (),
    .pslverr   (),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_check #(.CHAINS(CHAINS)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
