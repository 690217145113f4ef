// Single-port memory of 128 words of 64 bits.
module cpr_ram_1p_128x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,          // write when enabled, else read
  input  logic [6:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data       // changes only after an enabled read
);

  fakeram7_128x64 u_macro (
    .rd_out  (read_data),
    .addr_in (addr),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
