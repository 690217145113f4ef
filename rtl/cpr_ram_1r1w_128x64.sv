// One read and one write port of 128 words of 64 bits on a single clock.
module cpr_ram_1r1w_128x64 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data      // changes only after an edge with read_enable
);

  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_addr),
    .ren_in    (read_enable),
    .rclk      (clk),
    .waddr_in  (write_addr),
    .wen_in    (write_enable),
    .wclk      (clk),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
