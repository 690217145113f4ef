// Simulation model of the kit's integrated clock gate.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg open_latch;

  // Enable latch, open while CLK is low
  always @(CLK or ENA or SE)
    if (!CLK)
      open_latch <= ENA | SE;

  assign GCLK = CLK & open_latch;

endmodule
