// Four-state run of both resets from an unknown start, then an enable and traffic.
module reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cpr_pkg::*;

  localparam real CLK_HALF_NS    = 0.37035;   // 1.35 GHz
  localparam real PCLK_HALF_NS   = 2.5;       // 200 MHz
  localparam int  CORE_RESET_CLK = 32;
  localparam int  APB_RESET_PCLK = 4;
  localparam int  IDLE_CYCLES    = 200;
  localparam int  TRAFFIC_CYCLES = 400;
  localparam int  APB_WAIT_LIMIT = 400;

  localparam logic [11:0] ADDR_CTRL      = 12'h000;
  localparam logic [11:0] ADDR_STATUS    = 12'h004;
  localparam logic [11:0] ADDR_INFO      = 12'h008;
  localparam logic [11:0] ADDR_LOOP_GAIN = 12'h010;
  localparam logic [11:0] ADDR_UNMAPPED  = 12'h020;
  localparam logic [11:0] ADDR_PILOT     = 12'h400;   // only written entries are read, because the store is not reset

  // PORTS
  logic                   clk  = 1'b0;
  logic                   pclk = 1'b0;
  logic                   rst_n    = 1'b0;
  logic                   presetn  = 1'b0;
  logic                   in_valid = 1'b0;
  logic [STREAM_BITS-1:0] in_data  = '0;
  wire                    out_valid;
  wire  [STREAM_BITS-1:0] out_data;
  logic [11:0]            paddr    = '0;
  logic                   psel     = 1'b0;
  logic                   penable  = 1'b0;
  logic                   pwrite   = 1'b0;
  logic [31:0]            pwdata   = '0;
  wire  [31:0]            prdata;
  wire                    pready;
  wire                    pslverr;
  wire  [SCAN_CHAINS-1:0] scan_out;

  always #(CLK_HALF_NS) clk = ~clk;
  always #(PCLK_HALF_NS) pclk = ~pclk;

  cpr dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_data  (out_data),
    .pclk      (pclk),
    .presetn   (presetn),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  // CONTROL OUTPUTS
  bit checking = 1'b0;
  bit disabled = 1'b1;
  int failures = 0;
  int words_out = 0;
  int reads_ended = 0;

  task automatic fail(string text);
    failures++;
    if (failures <= 20)
      $display("RESET FAIL %0t ps: %s", $time, text);
  endtask

  always @(posedge clk) begin
    if (checking) begin
      if ($isunknown(out_valid))
        fail($sformatf("out_valid is %b", out_valid));
      else if (out_valid && disabled)
        fail("out_valid high while the subcarrier is disabled");
      else if (out_valid)
        words_out++;
    end
  end

  always @(posedge pclk) begin
    if (checking) begin
      if ($isunknown({pready, pslverr}))
        fail($sformatf("pready %b, pslverr %b", pready, pslverr));
      if (psel === 1'b1 && penable === 1'b1 && pwrite === 1'b0 && pready === 1'b1) begin
        reads_ended++;
        if ($isunknown(prdata))
          fail($sformatf("prdata %h at the end of a read of %03h", prdata, paddr));
      end
    end
  end

  // APB
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    @(negedge pclk);
    psel    = 1'b1;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(negedge pclk);
    penable = 1'b1;
    waited  = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < APB_WAIT_LIMIT);
    if (pready !== 1'b1)
      fail($sformatf("access to %03h still waits after %0d pclk cycles", address, waited));
    read_data = prdata;
    error     = pslverr;
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address);
    logic [31:0] data;
    logic error;
    apb_access(1'b0, address, '0, data, error);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    apb_access(1'b1, address, data, ignored, error);
    if (error !== 1'b0)
      fail($sformatf("write to %03h ended with pslverr %b", address, error));
  endtask

  // SEQUENCE
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // Both resets from time 0, each at its minimum length
    fork
      begin
        repeat (APB_RESET_PCLK) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
      begin
        repeat (CORE_RESET_CLK) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    checking = 1'b1;

    // Default registers, subcarrier disabled
    fork
      repeat (IDLE_CYCLES) @(posedge clk);
      begin
        apb_read(ADDR_INFO);
        apb_read(ADDR_CTRL);
        apb_read(ADDR_LOOP_GAIN);
        apb_read(ADDR_UNMAPPED);
        apb_read(ADDR_STATUS);
        apb_write(ADDR_PILOT, 32'h0102_0304);
        apb_write(ADDR_PILOT + 12'h4, 32'h0506_0708);
        apb_read(ADDR_PILOT);
      end
    join

    // Enable and traffic
    apb_write(ADDR_CTRL, 32'h1);
    disabled = 1'b0;
    fork
      for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
        @(negedge clk);
        in_valid = ($urandom % 4) != 0;
        for (int word = 0; word < STREAM_BITS / 32; word++)
          in_data[word * 32 +: 32] = in_valid ? $urandom : 32'h0;
      end
      repeat (4) begin
        apb_read(ADDR_STATUS);
        apb_read(ADDR_INFO);
      end
    join
    @(negedge clk);
    in_valid = 1'b0;
    repeat (8) @(posedge clk);

    if (words_out == 0)
      fail("no word left the block during traffic");
    $display("FIGURE reset_words_out %0d", words_out);
    $display("FIGURE reset_reads_checked %0d", reads_ended);
    if (failures) begin
      $error("reset check: %0d failures", failures);
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
