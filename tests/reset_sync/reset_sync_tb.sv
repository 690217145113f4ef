// Unit testbench of the reset synchronizer and of the reset release at the sequencer and APB ports.
`timescale 1ps / 1ps

module reset_sync_tb;
  import cpr_pkg::*;

  localparam int CLK_HALF     = 370;
  localparam int CLK_PERIOD   = 2 * CLK_HALF;
  localparam int PCLK_HALF    = 2500;
  localparam int PCLK_PERIOD  = 2 * PCLK_HALF;
  localparam int MARGIN       = 60;       // ps kept between a reset edge and a clock edge
  localparam int SYNC_EDGES   = 2;        // cpr_reset_sync releases at this edge
  localparam int CORE_EDGES   = 5;        // INFO.core_in_reset falls at this clk edge
  localparam int APB_EDGES    = 5;        // a local access waiting since presetn rose is answered at this pclk edge
  localparam int CORE_MINIMUM = 32;       // clk cycles of a core reset
  localparam int APB_MINIMUM  = 4;        // pclk cycles of an APB reset

  localparam logic [11:0] CTRL = 12'h000;

  int unsigned seed = 1;
  int          rounds = 40;
  int          errors = 0;
  int          checks = 0;

  // CLOCKS
  // Both clocks start at phases drawn from the seed.
  logic clk = 1'b0;
  logic pclk = 1'b0;

  function automatic int phase_of(input int period, input int salt);
    int unsigned value = 1;
    void'($value$plusargs("seed=%d", value));
    return int'((value * 32'd2654435761 + 32'(salt)) % 32'(period));
  endfunction

  initial begin
    #(phase_of(CLK_PERIOD, 17));
    forever begin
      #(CLK_HALF) clk = ~clk;
    end
  end

  initial begin
    #(phase_of(PCLK_PERIOD, 5));
    forever begin
      #(PCLK_HALF) pclk = ~pclk;
    end
  end

  // DESIGN
  logic rst_n = 1'b0;
  logic rst_n_sync;

  cpr_reset_sync u_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_n_sync(rst_n_sync)
  );

  logic clk_core;
  logic core_reset;
  logic clear;
  logic port_open;
  logic out_open;
  logic core_in_reset;
  logic core_enabled;

  cpr_seq u_seq (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .enable        (1'b0),
    .settings_valid(1'b0),
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .clear         (clear),
    .port_open     (port_open),
    .out_open      (out_open),
    .core_in_reset (core_in_reset),
    .core_enabled  (core_enabled)
  );

  logic        presetn = 1'b0;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        set_req;
  settings_t   set_data;
  logic        enable;
  logic        acc_req;
  logic        acc_write;
  logic        acc_status;
  logic [6:0]  acc_entry;
  logic        acc_high;
  logic [63:0] acc_wdata;

  cpr_apb u_apb (
    .pclk, .presetn, .paddr, .psel, .penable, .pwrite, .pwdata, .prdata, .pready, .pslverr,
    .scan_en      (1'b0),
    .set_req, .set_data,
    .set_ack      (1'b0),
    .enable,
    .core_in_reset(1'b0),
    .core_enabled (1'b0),
    .acc_req, .acc_write, .acc_status, .acc_entry, .acc_high, .acc_wdata,
    .acc_ack      (1'b0),
    .acc_rdata    (32'h0)
  );

  // CHECKS
  function automatic void check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("FAIL  %0t ps: %s", $time, what);
      end
    end
  endfunction

  // A time in the low phase of each clock, at least MARGIN from both of its edges
  task automatic into_clk_low();
    @(negedge clk);
    #(MARGIN + int'($urandom_range(CLK_HALF - 2 * MARGIN)));
  endtask

  task automatic into_pclk_low();
    @(negedge pclk);
    #(MARGIN + int'($urandom_range(PCLK_HALF - 2 * MARGIN)));
  endtask

  // SYNCHRONIZER AND SEQUENCER
  // The reset is asserted away from a clock edge, held over a random number of edges and released
  // away from one. Short pulses, down to none of a clock edge, reach the synchronizer alone, because
  // the sequencer needs the minimum core reset.
  task automatic core_round(input int edges_held);
    if (edges_held == 0) begin
      @(negedge clk);
      #(MARGIN);
    end else begin
      into_clk_low();
    end
    rst_n = 1'b0;
    #1;
    check(rst_n_sync === 1'b0, "rst_n_sync not asserted at once with rst_n");

    if (edges_held == 0) begin
      #(int'($urandom_range(1, CLK_HALF - 2 * MARGIN - 2)));
    end else begin
      repeat (edges_held) begin
        @(posedge clk);
        #1;
        check(rst_n_sync === 1'b0, "rst_n_sync released during the reset");
      end
      into_clk_low();
    end
    rst_n = 1'b1;

    for (int edge_count = 1; edge_count <= CORE_EDGES + 2; edge_count++) begin
      @(posedge clk);
      #1;
      check(rst_n_sync === (edge_count >= SYNC_EDGES),
            $sformatf("rst_n_sync %b after clk edge %0d of the release, %0d edges held", rst_n_sync,
                      edge_count, edges_held));
      if (edges_held >= CORE_MINIMUM && edge_count >= CORE_EDGES - 1) begin
        check(core_in_reset === (edge_count < CORE_EDGES),
              $sformatf("core_in_reset %b after clk edge %0d of the release", core_in_reset, edge_count));
      end
    end
  endtask

  // APB SIDE
  // A read of CTRL waits from presetn rising. It must not be answered before the APB side's reset has
  // passed its four flops, and must be answered as soon as it has.
  logic [31:0] read_data;
  int          answer_edge;

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    paddr = address;
    pwrite = 1'b1;
    pwdata = data;
    psel = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    while (!pready) begin
      @(negedge pclk);
    end
    check(pslverr === 1'b0, "pslverr on a write");
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_round(input int cycles_held);
    apb_write(CTRL, 32'h1);
    into_pclk_low();
    presetn = 1'b0;
    repeat (cycles_held) begin
      @(posedge pclk);
    end
    into_pclk_low();
    presetn = 1'b1;
    paddr = CTRL;
    pwrite = 1'b0;
    psel = 1'b1;
    penable = 1'b0;

    answer_edge = 0;
    for (int edge_count = 1; edge_count <= APB_EDGES + 1 && answer_edge == 0; edge_count++) begin
      @(posedge pclk);
      #1;
      penable = 1'b1;
      if (pready === 1'b1) begin
        answer_edge = edge_count;
        read_data = prdata;
        check(pslverr === 1'b0, "pslverr on the read of CTRL");
      end
    end
    check(answer_edge == APB_EDGES,
          $sformatf("read of CTRL answered at pclk edge %0d of the release, expected %0d", answer_edge, APB_EDGES));
    check(read_data === 32'h0, $sformatf("CTRL reads %h after the APB reset", read_data));
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  initial begin
    int kind;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($urandom(seed));

    // First resets from the start state
    fork
      begin
        repeat (CORE_MINIMUM + 2) @(posedge clk);
        into_clk_low();
        rst_n = 1'b1;
      end
      begin
        repeat (APB_MINIMUM + 1) @(posedge pclk);
        into_pclk_low();
        presetn = 1'b1;
      end
    join
    repeat (8) @(posedge pclk);
    check(rst_n_sync === 1'b1, "rst_n_sync not released after the first reset");
    check(core_in_reset === 1'b0, "core_in_reset still set after the first reset");

    for (int round = 0; round < rounds; round++) begin
      kind = int'($urandom_range(3));
      case (kind)
        0: core_round(0);
        1: core_round(int'($urandom_range(1, 6)));
        2: core_round(CORE_MINIMUM + int'($urandom_range(12)));
        default: apb_round(APB_MINIMUM + int'($urandom_range(3)));
      endcase
      repeat (int'($urandom_range(1, 12))) @(posedge clk);
    end
    core_round(CORE_MINIMUM);
    apb_round(APB_MINIMUM);

    if (errors == 0 && checks > 0) begin
      $display("PASS seed %0d, %0d checks", seed, checks);
    end else begin
      $display("FAIL seed %0d: %0d errors in %0d checks", seed, errors, checks);
    end
    $finish;
  end

  initial begin
    #(500_000_000);
    $display("FAIL seed %0d: time limit", seed);
    $finish;
  end

endmodule
