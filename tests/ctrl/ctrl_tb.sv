// Unit testbench of the APB registers, the sequencer and the core-side link.
`timescale 1ps / 1ps

module ctrl_tb;
  import cpr_pkg::*;

  localparam int CLK_HALF = 370;                       // 740 ps, close to 1.35 GHz
  localparam int CLK_PERIOD = 2 * CLK_HALF;
  localparam int PCLK_PERIOD = 5000;
  localparam int DRIVE_DELAY = 500;
  localparam int PREADY_LIMIT = 400;                   // pclk cycles

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] INFO = 12'h008;
  localparam logic [11:0] LOOP_GAIN = 12'h010;
  localparam logic [11:0] LOOP_FREQ = 12'h014;
  localparam logic [11:0] SLICER = 12'h018;
  localparam logic [11:0] CHECKER = 12'h01C;
  localparam logic [11:0] PILOT = 12'h400;

  localparam logic [31:0] GAIN_MASK = 32'h00001F1F;
  localparam logic [31:0] FREQ_MASK = 32'h00FFFFFF;
  localparam logic [31:0] SLICER_MASK = 32'h03FF00FF;
  localparam logic [31:0] CHECKER_MASK = 32'h000FFF7F;

  // CLOCKS AND PORTS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;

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
  logic        set_ack;
  logic        enable;
  logic        core_in_reset;
  logic        core_enabled;
  logic        acc_req;
  logic        acc_write;
  logic        acc_status;
  logic [6:0]  acc_entry;
  logic        acc_high;
  logic [63:0] acc_wdata;
  logic        acc_ack;
  logic [31:0] acc_rdata;

  logic        clk_core;
  logic        core_reset;
  logic        clear;
  logic        port_open;
  logic        out_open;
  logic        settings_valid;
  logic        span_boundary;
  settings_t   active;

  logic        access_start;
  logic        access_write;
  logic        access_status;
  logic [6:0]  access_entry;
  logic        access_high;
  logic [63:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  int unsigned seed;
  int          clk_offset;
  int          errors = 0;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    clk_offset = int'($urandom_range(CLK_PERIOD - 1));
  end

  initial begin
    #(clk_offset);
    forever begin
      #(CLK_HALF) clk = ~clk;
    end
  end

  initial begin
    forever begin
      #(PCLK_PERIOD / 2) pclk = ~pclk;
    end
  end

  // DESIGN
  cpr_apb u_apb (
    .pclk, .presetn, .paddr, .psel, .penable, .pwrite, .pwdata, .prdata, .pready, .pslverr,
    .scan_en, .set_req, .set_data, .set_ack, .enable, .core_in_reset, .core_enabled,
    .acc_req, .acc_write, .acc_status, .acc_entry, .acc_high, .acc_wdata, .acc_ack, .acc_rdata
  );

  cpr_seq u_seq (
    .clk, .rst_n, .scan_en, .enable, .settings_valid, .clk_core, .core_reset, .clear,
    .port_open, .out_open, .core_in_reset, .core_enabled
  );

  // A copy's request can be held back at the core side, like a slow crossing
  logic hold_copy = 1'b0;
  logic set_req_core;

  assign set_req_core = set_req && !hold_copy;

  cpr_link u_link (
    .clk, .core_reset, .scan_en, .set_req(set_req_core), .set_data, .set_ack, .port_open, .span_boundary,
    .active, .settings_valid, .acc_req, .acc_write, .acc_status, .acc_entry, .acc_high,
    .acc_wdata, .acc_ack, .acc_rdata, .access_start, .access_write, .access_status,
    .access_entry, .access_high, .access_wdata, .access_done, .access_rdata
  );

  // ERRORS
  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
  endfunction

  // CHECKER STAND-IN
  // Answers each access after 1 to 130 clk cycles, like a checker that waits
  // for the pilot-store reads of a span.
  logic [63:0] store[128];
  logic [31:0] status_word = 32'h0000_2A05;
  logic        outstanding = 1'b0;
  int          remaining;
  logic        slow_checker = 1'b0;
  logic        stalled_checker = 1'b0;
  logic [75:0] held_access;

  logic        core_reset_seen = 1'b0;

  always @(posedge clk) begin
    access_done <= 1'b0;
    if (core_reset) begin
      outstanding <= 1'b0;
      core_reset_seen <= 1'b1;
    end else if (!core_reset_seen) begin
      outstanding <= 1'b0;
    end else if (outstanding) begin
      if ({access_write, access_status, access_entry, access_high, access_wdata} != held_access) begin
        fail("access fields changed before access_done");
      end
      if (access_start) begin
        fail("access_start while an access is outstanding");
      end
      if (remaining == 0) begin
        outstanding <= 1'b0;
        access_done <= 1'b1;
        if (access_status) begin
          access_rdata <= status_word;
        end else if (access_write) begin
          store[access_entry] <= access_wdata;
          access_rdata <= $urandom;
        end else if (access_high) begin
          access_rdata <= store[access_entry][63:32];
        end else begin
          access_rdata <= store[access_entry][31:0];
        end
      end else begin
        remaining <= remaining - 1;
      end
    end else if (access_start) begin
      outstanding <= 1'b1;
      held_access <= {access_write, access_status, access_entry, access_high, access_wdata};
      if (stalled_checker) begin
        remaining <= 200;
      end else if (slow_checker) begin
        remaining <= int'($urandom_range(130));
      end else begin
        remaining <= int'($urandom_range(4));
      end
    end
  end

  // SPAN STAND-IN
  int span_count = 0;

  always @(posedge clk_core) begin
    if (clear) begin
      span_count <= 0;
    end else if (port_open) begin
      span_count <= (span_count + 1) % SPAN_WORDS;
    end
  end

  assign span_boundary = port_open && span_count == 37;

  // CLEAR PIPELINE STAND-IN
  // Column and tile stages of the clear, behind the root gate. Both must have
  // drained whenever the root gate is closed.
  logic clear_column;
  logic clear_tile;
  logic checks_on = 1'b0;

  always @(posedge clk_core) begin
    clear_column <= clear;
    clear_tile <= clear_column;
  end

  always @(negedge clk) begin
    if (checks_on && !core_reset && !u_seq.root_open && (clear || clear_column || clear_tile)) begin
      fail("root gate closed before the clear drained");
    end
    if (checks_on && !core_reset && u_seq.state == 2'd0 && clear) begin
      fail("clear held while idle");
    end
  end

  // EXPECTED STATE
  logic [31:0] expect_gain;
  logic [31:0] expect_freq;
  logic [31:0] expect_slicer;
  logic [31:0] expect_checker;
  logic [63:0] expect_store[128];
  logic        known_entry[128];
  logic [31:0] expect_staging;

  function automatic int clip_of(input int radius);
    int bound;
    bound = 0;
    for (int m = 1; m < 16; m++) begin
      if (4 * m * m <= radius) begin
        bound = m;
      end
    end
    return bound;
  endfunction

  function automatic settings_t expected_settings();
    settings_t value;
    value.kp_shift = expect_gain[4:0];
    value.ki_shift = expect_gain[12:8];
    value.init_freq = expect_freq[23:0];
    value.inv_scale = expect_slicer[7:0];
    value.radius_sq = expect_slicer[25:16];
    value.clip_max = CLIP_BITS'(clip_of(int'(expect_slicer[25:16])));
    value.pilot_spacing = expect_checker[6:0];
    value.lock_threshold = expect_checker[15:8];
    value.miss_limit = expect_checker[19:16];
    return value;
  endfunction

  task automatic expect_defaults();
    expect_gain = 32'h00001006;
    expect_freq = 32'h00000000;
    expect_slicer = 32'h00200040;
    expect_checker = 32'h00041008;
    expect_staging = '0;
  endtask

  // Settings in force when the last enable was written
  settings_t settings_at_enable;
  logic      ordering_check = 1'b0;

  always @(posedge clk) begin
    if (ordering_check && !core_reset && u_seq.enable_sync && u_seq.state == 2'd0) begin
      if (active != settings_at_enable) begin
        fail($sformatf("enable reached the core before its settings: active %h, written %h",
                       active, settings_at_enable));
      end
    end
  end

  // ENABLE THROUGH A CORE RESET
  // With CTRL.enable held at 1, the enable after a core reset must wait for the
  // copy sent after it, and every cycle of its clear must see the programmed
  // settings. The reset's own clear ends at the first edge after the reset.
  logic wake_watch = 1'b0;
  int   after_reset = 0;
  int   wake_clears = 0;
  int   idle_waits = 0;

  always @(posedge clk) begin
    if (core_reset) begin
      after_reset <= 0;
    end else begin
      after_reset <= after_reset + 1;
    end
    if (wake_watch && !core_reset && after_reset >= 1) begin
      if (clear) begin
        wake_clears++;
        if (!settings_valid) begin
          fail("enable's clear without a settings copy since the core reset");
        end
        if (active != expected_settings()) begin
          fail($sformatf("enable's clear after a core reset: active %h, programmed %h (init_freq %h, expected %h)",
                         active, expected_settings(), active.init_freq, expected_settings().init_freq));
        end
      end
      if (u_seq.state == 2'd0 && u_seq.enable_sync) begin
        idle_waits++;
      end
      if (hold_copy && (u_seq.state == 2'd1 || u_seq.state == 2'd2 || port_open)) begin
        fail("sequencer left IDLE while the settings copy was held back");
      end
    end
  end

  // APB MASTER
  // Signals change DRIVE_DELAY after a pclk edge; pready and the response are
  // sampled on the falling edge before the completing rising edge.
  logic [31:0] last_rdata;
  logic        last_error;
  logic        reset_nearby = 1'b0;                     // core accesses may end in pslverr
  logic        abandon = 1'b0;                          // the APB reset cuts the transfer short

  task automatic pclk_idle(input int cycles);
    repeat (cycles) @(posedge pclk);
    #(DRIVE_DELAY);
  endtask

  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    last_rdata = '0;
    last_error = 1'b1;
    if (abandon) begin
      return;
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : $urandom;
    @(posedge pclk);
    #(DRIVE_DELAY);
    penable = 1'b1;
    waited = 0;
    forever begin
      @(negedge pclk);
      if (abandon) begin
        return;
      end
      if (pready) begin
        break;
      end
      waited++;
      if (waited > PREADY_LIMIT) begin
        fail($sformatf("no pready for address %h", address));
        break;
      end
    end
    last_rdata = prdata;
    last_error = pslverr;
    @(posedge pclk);
    #(DRIVE_DELAY);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb(1'b1, address, data);
    if (abandon) begin
      return;
    end
    if (last_error) begin
      fail($sformatf("pslverr on write of %h", address));
    end
    case (address)
      CTRL: begin
        if (data[0]) begin
          settings_at_enable = expected_settings();
        end
      end
      LOOP_GAIN: expect_gain = data & GAIN_MASK;
      LOOP_FREQ: expect_freq = data & FREQ_MASK;
      SLICER: expect_slicer = data & SLICER_MASK;
      CHECKER: expect_checker = data & CHECKER_MASK;
      default: ;
    endcase
  endtask

  task automatic apb_read_expect(input logic [11:0] address, input logic [31:0] value,
                                 input logic [31:0] mask = '1);
    apb(1'b0, address, '0);
    if (abandon || (last_error && reset_nearby)) begin
      return;
    end
    if (last_error) begin
      fail($sformatf("pslverr on read of %h", address));
    end else if ((last_rdata & mask) != (value & mask)) begin
      fail($sformatf("read %h: %h, expected %h", address, last_rdata, value));
    end
  endtask

  task automatic apb_expect_error(input logic write, input logic [11:0] address);
    apb(write, address, $urandom);
    if (!last_error) begin
      fail($sformatf("no pslverr at %h", address));
    end
    if (!write && last_rdata != '0) begin
      fail($sformatf("erroneous read of %h gave %h", address, last_rdata));
    end
  endtask

  task automatic pilot_write(input int entry, input logic [63:0] value);
    apb(1'b1, PILOT + 12'(8 * entry), value[31:0]);
    if (abandon) begin
      return;
    end
    if (last_error) begin
      fail("pslverr on a staging write");
    end
    expect_staging = value[31:0];
    apb(1'b1, PILOT + 12'(8 * entry + 4), value[63:32]);
    if (last_error) begin
      known_entry[entry] = 1'b0;
    end else begin
      expect_store[entry] = value;
      known_entry[entry] = 1'b1;
    end
  endtask

  task automatic pilot_read_check(input int entry, input logic high);
    apb(1'b0, PILOT + 12'(8 * entry + (high ? 4 : 0)), '0);
    if (!last_error && known_entry[entry]) begin
      if (last_rdata != (high ? expect_store[entry][63:32] : expect_store[entry][31:0])) begin
        fail($sformatf("pilot %0d.%0d read %h, expected %h", entry, high, last_rdata,
                       high ? expect_store[entry][63:32] : expect_store[entry][31:0]));
      end
    end
  endtask

  task automatic check_registers();
    apb_read_expect(LOOP_GAIN, expect_gain);
    apb_read_expect(LOOP_FREQ, expect_freq);
    apb_read_expect(SLICER, expect_slicer);
    apb_read_expect(CHECKER, expect_checker);
  endtask

  task automatic write_random_settings();
    apb_write(LOOP_GAIN, $urandom);
    apb_write(LOOP_FREQ, $urandom);
    apb_write(SLICER, $urandom);
    apb_write(CHECKER, $urandom);
  endtask

  // Waits until INFO shows no copy in flight, then checks the core's copy.
  task automatic settle_and_check_copy(input string where);
    int polls;
    polls = 0;
    do begin
      apb(1'b0, INFO, '0);
      polls++;
    end while ((last_rdata[1] || last_rdata[0]) && polls < 200);
    pclk_idle(2);
    if (!settings_valid) begin
      fail({where, ": settings_valid low"});
    end
    if (!port_open && active != expected_settings()) begin
      fail($sformatf("%s: active %h, expected %h", where, active, expected_settings()));
    end
    if (u_link.shadow != expected_settings()) begin
      fail($sformatf("%s: shadow %h, expected %h", where, u_link.shadow, expected_settings()));
    end
  endtask

  // RESETS
  task automatic core_reset_pulse();
    rst_n = 1'b0;
    #(32 * CLK_PERIOD);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse();
    presetn = 1'b0;
    #(4 * PCLK_PERIOD);
    presetn = 1'b1;
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Enable and check the port opens within 64 clk cycles
  task automatic enable_core();
    time written;
    apb_write(CTRL, 32'h1);
    written = $time;
    while (!port_open && $time - written < 200 * CLK_PERIOD) begin
      @(posedge clk);
    end
    if (!port_open) begin
      fail("port did not open");
    end else if ($time - written > 64 * CLK_PERIOD + DRIVE_DELAY) begin
      fail($sformatf("port opened %0d ps after the enable", $time - written));
    end
  endtask

  task automatic disable_core();
    time written;
    apb_write(CTRL, 32'h0);
    written = $time;
    while (out_open && $time - written < 100 * CLK_PERIOD) begin
      @(posedge clk);
    end
    if (out_open || port_open) begin
      fail("port did not close");
    end else if ($time - written > 20 * CLK_PERIOD + DRIVE_DELAY) begin
      fail($sformatf("out_open fell %0d ps after the disable", $time - written));
    end
    wait_clk(30);
    if (u_seq.root_open) begin
      fail("root gate still open after the disable");
    end
  endtask

  // TESTS
  task automatic test_defaults();
    $display("test defaults and address errors");
    check_registers();
    apb_read_expect(CTRL, 32'h0);
    apb_read_expect(INFO, 32'h0000_0000 | (32'(LANES) << 8), 32'h0000_FF01);
    apb_expect_error(1'b0, 12'h00C);
    apb_expect_error(1'b1, 12'h00C);
    apb_expect_error(1'b0, 12'h020);
    apb_expect_error(1'b0, 12'h3FC);
    apb_expect_error(1'b1, 12'h800);
    apb_expect_error(1'b0, 12'hFFC);
    apb_expect_error(1'b0, 12'h402);
    apb_expect_error(1'b1, 12'h011);
    apb(1'b1, INFO, '1);
    if (last_error) begin
      fail("pslverr on a write of INFO");
    end
    check_registers();
  endtask

  task automatic test_settings();
    $display("test settings copy");
    for (int round = 0; round < 6; round++) begin
      write_random_settings();
      check_registers();
      settle_and_check_copy("settings");
    end
    for (int radius = 0; radius < 1024; radius += 61) begin
      apb_write(SLICER, 32'(radius) << 16 | 32'h55);
      settle_and_check_copy("clip bound");
    end
  endtask

  // Four settings writes back to back: clk cycles from the first setup phase
  // to the copy that holds all four
  task automatic test_settings_event();
    time begun;
    time delivered;
    int cycles;
    settings_t wanted;
    $display("test settings event timing");
    pclk_idle(3);
    begun = $time;
    write_random_settings();
    wanted = expected_settings();
    while (u_link.shadow != wanted && $time - begun < 400 * CLK_PERIOD) begin
      @(posedge clk);
    end
    delivered = $time;
    cycles = int'((delivered - begun) / CLK_PERIOD);
    $display("FIGURE settings_event_cycles %0d", cycles);
    if (u_link.shadow != wanted) begin
      fail("four settings writes never reached the core");
    end
    settle_and_check_copy("event");
  endtask

  task automatic test_enable_order();
    $display("test enable ordering");
    ordering_check = 1'b1;
    for (int round = 0; round < 4; round++) begin
      apb_write(LOOP_GAIN, $urandom);
      pclk_idle(int'($urandom_range(1)));
      enable_core();
      pclk_idle(3);
      apb_read_expect(INFO, 32'h4, 32'h4);
      wait_clk(int'($urandom_range(300)));
      disable_core();
      pclk_idle(3);
      apb_read_expect(INFO, 32'h0, 32'h4);
    end
    ordering_check = 1'b0;
  endtask

  task automatic test_accesses(input int count);
    int entry;
    $display("test accesses (%0d)", count);
    for (int n = 0; n < count && !abandon; n++) begin
      entry = int'($urandom_range(127));
      case ($urandom_range(5))
        0: pilot_write(entry, {$urandom, $urandom});
        1: pilot_read_check(entry, 1'b0);
        2: pilot_read_check(entry, 1'b1);
        3: begin
          status_word = $urandom;
          apb_read_expect(STATUS, status_word);
        end
        4: begin
          apb(1'b1, PILOT + 12'(8 * entry + 4), $urandom);
          if (!last_error) begin
            expect_store[entry][63:32] = pwdata;
            expect_store[entry][31:0] = expect_staging;
          end else begin
            known_entry[entry] = 1'b0;
          end
          pilot_read_check(entry, 1'b0);
        end
        default: pclk_idle(int'($urandom_range(3)));
      endcase
    end
  endtask

  // A core reset at a random moment of a settings write or a core access
  task automatic test_core_reset(input int rounds);
    int delay;
    $display("test core reset in mid-handshake (%0d)", rounds);
    for (int round = 0; round < rounds; round++) begin
      slow_checker = round[0];
      delay = int'($urandom_range(12 * PCLK_PERIOD));
      reset_nearby = 1'b1;
      fork
        begin
          #(delay);
          core_reset_pulse();
        end
        begin
          if (round[1]) begin
            write_random_settings();
          end
          test_accesses(4);
        end
      join
      reset_nearby = 1'b0;
      settle_and_check_copy("after a core reset");
      if (round[2]) begin
        enable_core();
      end
      test_accesses(4);
      if (round[2]) begin
        disable_core();
      end
    end
    slow_checker = 1'b0;
  endtask

  // Core accesses during a core reset, or interrupted by one, end in pslverr
  task automatic test_access_in_reset();
    $display("test accesses during a core reset");
    rst_n = 1'b0;
    do begin
      apb(1'b0, INFO, '0);
    end while (!last_rdata[0]);
    apb_expect_error(1'b0, STATUS);
    apb_expect_error(1'b0, PILOT + 12'h008);
    apb_expect_error(1'b1, PILOT + 12'h00C);
    apb_expect_error(1'b1, STATUS);
    known_entry[1] = 1'b0;
    apb_read_expect(INFO, 32'h3, 32'h3);
    check_registers();
    rst_n = 1'b1;
    settle_and_check_copy("after a long core reset");
    status_word = $urandom;
    apb_read_expect(STATUS, status_word);

    stalled_checker = 1'b1;
    fork
      begin
        apb_expect_error(1'b0, STATUS);
      end
      begin
        #(3 * PCLK_PERIOD);
        core_reset_pulse();
      end
    join
    stalled_checker = 1'b0;
    settle_and_check_copy("after an interrupted access");
    status_word = $urandom;
    apb_read_expect(STATUS, status_word);
  endtask

  // The APB reset abandons the transfer in progress; the core finishes its side
  task automatic test_apb_reset(input int rounds);
    int delay;
    $display("test APB reset in mid-handshake (%0d)", rounds);
    for (int round = 0; round < rounds; round++) begin
      slow_checker = round[0];
      write_random_settings();
      if (round[1]) begin
        enable_core();
      end
      delay = int'($urandom_range(10 * PCLK_PERIOD));
      fork
        begin
          pilot_write(int'($urandom_range(127)), {$urandom, $urandom});
          test_accesses(6);
        end
        begin
          #(delay);
          @(posedge pclk);
          #(DRIVE_DELAY);
          abandon = 1'b1;
        end
      join
      for (int entry = 0; entry < 128; entry++) begin
        known_entry[entry] = 1'b0;
      end
      #(int'($urandom_range(PCLK_PERIOD - 1)));
      psel = 1'b0;
      penable = 1'b0;
      apb_reset_pulse();
      abandon = 1'b0;
      @(posedge pclk);
      #(DRIVE_DELAY);
      expect_defaults();
      apb_read_expect(CTRL, 32'h0);
      check_registers();
      wait_clk(40);
      if (port_open) begin
        fail("port open after the APB reset");
      end
      settle_and_check_copy("after an APB reset");
      pilot_write(5, {$urandom, $urandom});
      pilot_write(6, {$urandom, $urandom});
      pilot_read_check(5, 1'b1);
      pilot_read_check(6, 1'b0);
      test_accesses(4);
    end
    slow_checker = 1'b0;
  endtask

  // An access that the APB reset abandons while the checker is slow must not
  // complete the first access after the reset
  task automatic test_abandoned_access();
    logic [63:0] fresh;
    $display("test access abandoned by the APB reset");
    stalled_checker = 1'b1;
    fork
      begin
        apb(1'b0, PILOT + 12'h034, '0);
      end
      begin
        wait (access_start);
        @(posedge clk);
        #1;
        stalled_checker = 1'b0;
        @(posedge pclk);
        #(DRIVE_DELAY);
        abandon = 1'b1;
      end
    join
    psel = 1'b0;
    penable = 1'b0;
    apb_reset_pulse();
    abandon = 1'b0;
    expect_defaults();
    @(posedge pclk);
    #(DRIVE_DELAY);
    fresh = {$urandom, $urandom};
    apb_write(PILOT + 12'h028, fresh[31:0]);
    if (!u_link.busy) begin
      fail("checker no longer busy with the abandoned access");
    end
    apb_write(PILOT + 12'h02C, fresh[63:32]);
    expect_store[5] = fresh;
    known_entry[5] = 1'b1;
    pilot_read_check(5, 1'b1);
    pilot_read_check(5, 1'b0);
    settle_and_check_copy("after an abandoned access");
  endtask

  // Both resets at their minimum lengths, released together or apart
  task automatic test_both_resets(input int rounds);
    int apart;
    $display("test both resets (%0d)", rounds);
    for (int round = 0; round < rounds; round++) begin
      write_random_settings();
      enable_core();
      apart = int'($urandom_range(6 * PCLK_PERIOD));
      fork
        begin
          #(apart);
          core_reset_pulse();
        end
        begin
          apb_reset_pulse();
        end
      join
      expect_defaults();
      check_registers();
      settle_and_check_copy("after both resets");
      if (port_open) begin
        fail("port open after both resets");
      end
      test_accesses(3);
    end
  endtask

  // A core reset with CTRL.enable at 1 and a non-default LOOP_FREQ, in every other
  // round with the copy held back for up to 400 clk cycles after the reset
  task automatic test_reset_while_enabled(input int rounds);
    int   held;
    int   waited;
    time  begun;
    int   fewest = -1;                                  // IDLE cycles of a copy not held back
    $display("test core reset with the subcarrier enabled (%0d)", rounds);
    for (int round = 0; round < rounds; round++) begin
      write_random_settings();
      do begin
        apb_write(LOOP_FREQ, $urandom);
      end while (expect_freq[23:0] == '0);
      settle_and_check_copy("before the core reset");
      enable_core();
      wait_clk(int'($urandom_range(200)));
      held = round[0] ? int'($urandom_range(1, 400)) : 0;

      // The reset, with the copy held back until held clk cycles after it
      begun = $time;
      rst_n = 1'b0;
      hold_copy = held != 0;
      wait (core_reset);
      wake_clears = 0;
      idle_waits = 0;
      wake_watch = 1'b1;
      #(32 * CLK_PERIOD - ($time - begun));
      rst_n = 1'b1;
      wait (!core_reset);
      if (held != 0) begin
        wait_clk(held);
        if (settings_valid) begin
          fail("settings copy taken while held back");
        end
        if (u_seq.state != 2'd0) begin
          fail("sequencer not in IDLE at the end of the hold");
        end
        hold_copy = 1'b0;
      end

      // The enable then follows the copy
      waited = 0;
      while (!settings_valid && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      waited = 0;
      while (!port_open && waited < 64) begin
        @(posedge clk);
        waited++;
      end
      if (!port_open) begin
        fail("port not open 64 clk cycles after the copy that followed the core reset");
      end
      wake_watch = 1'b0;
      if (held == 0 && (fewest < 0 || idle_waits < fewest)) begin
        fewest = idle_waits;
      end
      if (wake_clears != 8) begin
        fail($sformatf("enable's clear after the core reset lasted %0d cycles", wake_clears));
      end
      settle_and_check_copy("after a core reset with the enable held");
      test_accesses(2);
      disable_core();
    end
    $display("FIGURE reset_enable_idle_cycles %0d", fewest);
  endtask

  initial begin
    int rounds;
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 16;
    end
    for (int entry = 0; entry < 128; entry++) begin
      store[entry] = '0;
      known_entry[entry] = 1'b0;
    end
    expect_defaults();

    // Both resets from the start state, each at its minimum length
    #(int'($urandom_range(PCLK_PERIOD)));
    fork
      begin
        @(posedge pclk);
        #(DRIVE_DELAY);
        apb_reset_pulse();
      end
      core_reset_pulse();
    join
    checks_on = 1'b1;
    @(posedge pclk);
    #(DRIVE_DELAY);
    if ($isunknown({prdata, pready, pslverr, set_req, enable, acc_req, clk_core, clear,
                    port_open, out_open, set_ack, acc_ack, access_start, settings_valid})) begin
      fail("unknown output after the resets");
    end

    // The core must come up disabled, with the root gate shut
    settle_and_check_copy("after the first resets");
    if (port_open || out_open || u_seq.root_open || clear) begin
      fail("core not idle after the first resets");
    end

    test_defaults();
    test_settings();
    test_settings_event();
    test_enable_order();
    test_accesses(60);
    slow_checker = 1'b1;
    test_accesses(30);
    slow_checker = 1'b0;
    test_access_in_reset();
    test_core_reset(rounds);
    test_apb_reset(rounds);
    test_abandoned_access();
    test_both_resets(rounds / 2);
    test_reset_while_enabled(rounds / 2);
    enable_core();
    test_accesses(20);
    disable_core();

    if (errors == 0) begin
      $display("PASS seed %0d", seed);
    end else begin
      $display("FAIL seed %0d: %0d errors", seed, errors);
    end
    $finish;
  end

  initial begin
    #(200_000_000);
    $display("FAIL seed %0d: time limit", seed);
    $finish;
  end

endmodule
