// Set by the monitors of tb/cpr_probes.sv, which only the RTL builds of the bench bind into the block.
package cpr_tb_probes;
  bit bound              = 1'b0;
  bit boundary           = 1'b0;   // a word is written at the span origin in this clk cycle
  int accesses_held      = 0;      // pilot-store accesses held back by a checker read
  int copies_taken       = 0;
  int copies_replaced    = 0;      // taken while an earlier copy waited for a boundary
  int copies_at_boundary = 0;      // taken in the cycle of a span boundary
  int copies_behind_one  = 0;      // of those, at a boundary where an earlier copy took effect
  int decisions          = 0;      // span decisions, and the edge that applies the last one
  int decision_edge      = -1000;
  int change_edge        = -1000;  // edge of the last decision that changed a count
  int status_starts      = 0;      // STATUS reads that reached the checker, and the cycle of the last
  int status_start_cycle = 0;
  int status_samples     = 0;      // STATUS reads that sampled the counts, and the edge of the last
  int status_sample_edge = 0;
  int held_start_edge    = -1000;  // start edge of the last STATUS read held over a decision
  int held_samples       = 0;
  int held_at_change     = 0;      // reads held over a decision that changed a count
  int change_samples [9];          // samples by edge less the edge of a count change, -4 to 4
endpackage

module cpr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cpr_pkg::*;

  // REGISTER MAP
  localparam int SYMBOLS = STREAM_BITS / SYMBOL_BITS;
  localparam logic [11:0] ADDR_CTRL   = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_INFO   = 12'h008;
  localparam logic [11:0] ADDR_PILOT  = 12'h400;

  localparam logic [11:0] SETTING_ADDR  [4] = '{12'h010, 12'h014, 12'h018, 12'h01C};
  localparam logic [31:0] SETTING_RESET [4] = '{32'h0000_1006, 32'h0000_0000, 32'h0020_0040, 32'h0004_1008};
  localparam logic [31:0] SETTING_MASK  [4] = '{32'h0000_1F1F, 32'h00FF_FFFF, 32'h03FF_00FF, 32'h000F_FF7F};

  // Bits flipped in the decoys of the enable run. Each flip alone changes the words of enable_1.
  localparam logic [31:0] SETTING_DECOY [4] = '{32'h0000_0101, 32'h0000_4000, 32'h0008_0010, 32'h0000_0100};

  localparam logic [31:0] INFO_RESERVED = 32'hFFFF_00F8;
  localparam logic [11:0] UNMAPPED [5]  = '{12'h00C, 12'h020, 12'h3FC, 12'h800, 12'hFFC};

  // TIMING
  localparam real PCLK_PERIOD_NS   = 5.0;
  localparam real APB_SAMPLE_NS    = 2.0;      // after the falling edge
  localparam int  CORE_RESET_CLK   = 32;
  localparam int  CORE_RESET_PCLK  = 4;
  localparam int  APB_RESET_PCLK   = 4;
  localparam int  ENABLE_WAIT      = 100;
  localparam int  DISABLE_LIMIT    = 24;
  localparam int  DISABLE_SETTLE   = 64;
  localparam int  APB_RESET_LIMIT  = 100;      // clk cycles from presetn rising to out_valid low
  localparam int  DISABLE_LEAD     = 64;       // disable this many cycles before the end of traffic
  localparam int  APB_RESET_LEAD   = 150;
  localparam int  APB_WAIT_LIMIT   = 400;      // pclk cycles with pready low
  localparam int  POLL_LIMIT       = 200;
  localparam int  EVENT_GUARD      = 200;      // clk cycles kept free of pilot traffic before an event
  localparam int  DRAIN_CYCLES     = 40;
  localparam int  LATENCY_LIMIT    = 20;
  localparam int  LATENCY_WORDS    = 64;
  localparam int  STATUS_WINDOW    = 96;       // clk cycles from a STATUS sample cycle to the end of its read
  localparam int  APB_RESET_SETTLE = 5;        // pclk edges from presetn rising to the end of the APB reset
  localparam int  RESET_IDLE_PCLK  = 6;
  localparam int  ENABLE_LIMIT     = 64;       // clk cycles from the end of a copy to the enable in effect
  localparam int  SWEEP_CYCLES     = 40;       // reset moved over this many clk cycles of an access
  localparam int  COPY_SPANS       = 96;       // copies of the repeated span driven in copy_sweep
  localparam int  COPY_LEAD        = 19;       // clk cycles before a span boundary that the swept write starts
  localparam int  COPY_OFFSETS     = 7;        // clk cycles in a pclk period
  localparam int  PILOT_WINDOW     = 96;       // clk cycles from a pilot write's cycle to the end of its access

  // CASE FORMAT
  localparam int MAX_LINES = 1 << 16;
  localparam int MAX_STATUS = 64;
  localparam int MAX_DECISIONS = 64;
  localparam int MAX_PILOT_WRITES = 32;
  localparam int CFG_WORDS = 7 + 256 + 3;
  localparam int NO_EVENT  = 32'hFFFF_FFFF;
  localparam logic [31:0] CFG_SENTINEL = 32'h8080_8080;    // no lattice point has -128 coordinates
  localparam logic [63:0] STATUS_SENTINEL = '1;
  localparam logic [127:0] PILOT_SENTINEL = '1;

  // Entry 127 is never a pilot word, so the core reset probe can change it during traffic.
  localparam int          PROBE_ENTRY = 127;
  localparam logic [31:0] PROBE_LOW   = 32'h0102_0304;
  localparam logic [31:0] PROBE_HIGH  = 32'h0506_0708;

  typedef enum int {END_PLAIN, END_CORE_RESET, END_DISABLE, END_APB_RESET} ending_t;

  // PORTS
  logic                   clk      = 1'b0;
  logic                   rst_n    = 1'b0;
  logic                   in_valid = 1'b0;
  logic [STREAM_BITS-1:0] in_data  = '0;
  wire                    out_valid;
  wire  [STREAM_BITS-1:0] out_data;
  logic                   pclk     = 1'b0;
  logic                   presetn  = 1'b0;
  logic [11:0]            paddr    = '0;
  logic                   psel     = 1'b0;
  logic                   penable  = 1'b0;
  logic                   pwrite   = 1'b0;
  logic [31:0]            pwdata   = '0;
  wire  [31:0]            prdata;
  wire                    pready;
  wire                    pslverr;
  logic                   scan_en  = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in  = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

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
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // RUN STATE
  string test      = "";
  string case_dir  = "tests/cases";
  real   period_ns = 0.7407;
  int    cycle      = 0;          // clk rising edges
  int    pclk_cycle = 0;          // pclk rising edges
  real   pclk_fall_time = -1.0;
  bit    checking   = 1'b0;       // out_valid is watched once the first reset has acted
  bit    x_check_core = 1'b0;
  bit    x_check_apb  = 1'b0;
  bit    apb_busy   = 1'b0;
  int    apb_done_cycle = 0;
  int    watchdog_limit = 200000;
  string watchdog_phase = "reset";

  // Programmed state as far as the bench knows it
  bit          enabled      = 1'b0;
  bit          need_clear   = 1'b0;
  logic [31:0] settings_now [4];
  logic [31:0] store        [256];
  bit          store_known  [256];
  int          setting_writes = 0;

  // SEGMENT DATA
  logic [STREAM_BITS:0]    in_lines  [MAX_LINES];
  logic [STREAM_BITS+31:0] out_lines [MAX_LINES];
  logic [31:0]             cfg_words [CFG_WORDS];
  logic [31:0]             event_words [4];
  logic [63:0]             status_lines [MAX_STATUS];
  logic [63:0]             decision_lines [MAX_DECISIONS];
  logic [127:0]            pilot_lines [MAX_PILOT_WRITES];

  string seg_name      = "";
  int    seg_index     = 0;
  int    seg_cycles    = 0;
  int    seg_words     = 0;
  int    seg_event     = NO_EVENT;
  int    repeat_start  = 0;
  int    repeat_lines  = 0;
  int    repeat_count  = 1;
  int    driven_cycles = 0;
  int    first_repeated_word = 0;
  int    last_file_cycle = 0;
  int    status_count  = 0;
  int    decision_count = 0;
  int    pilot_count   = 0;
  bit    timeline_known = 1'b0;   // the case lists every decision that changes STATUS
  logic [31:0] end_status = '0;   // STATUS that the next read returns after a normal end
  bit    end_status_known = 1'b0;
  int    end_read [2];            // slips and lock losses that the reads of that segment returned
  int    end_events [2];          // and those that its decisions counted
  bit    settings_event = 1'b0;
  bit    event_pending = 1'b0;
  int    end_cycle     = 0;
  int    seg_base      = 0;
  bit    seg_open      = 1'b0;
  int    tolerate_from = 32'h7FFF_FFFF;
  int    next_word     = 0;
  int    seen_words    = 0;
  int    first_seen    = -1;
  int    last_seen     = -1;
  int    missed_words  = 0;
  int    pilot_done_in_traffic = 0;
  int    pilot_last_cycle = 0;
  logic [STREAM_BITS-1:0] seen_log [LATENCY_WORDS];
  logic [STREAM_BITS-1:0] held_out;

  // REPORTING
  function automatic void fail(string why);
    $display("BENCH FAIL %s: %s", test, why);
    $fatal(1, "%s", why);
  endfunction

  function automatic string symbol_diff(logic [STREAM_BITS-1:0] expected, logic [STREAM_BITS-1:0] seen);
    int differing = 0;
    int first = -1;
    for (int s = 0; s < STREAM_BITS / 32; s++) begin
      if (seen[32*s +: 32] !== expected[32*s +: 32]) begin
        differing++;
        if (first < 0)
          first = s;
      end
    end
    if (first < 0)
      return "no difference";
    return $sformatf("%0d symbols differ, first symbol %0d expected %08h seen %08h",
                     differing, first, expected[32*first +: 32], seen[32*first +: 32]);
  endfunction

  // CLOCKS
  task automatic run_clk(real offset_ns);
    int  period_ps = int'(period_ns * 1000.0);
    real high_ns   = (period_ps / 2) / 1000.0;
    real low_ns    = (period_ps - period_ps / 2) / 1000.0;
    #(offset_ns);
    forever begin
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      #(low_ns);
    end
  endtask

  task automatic run_pclk(real offset_ns);
    #(offset_ns);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk_fall_time = $realtime;
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge pclk)
    pclk_cycle <= pclk_cycle + 1;

  // WATCHDOG
  task automatic arm_watchdog(string phase, int cycles);
    watchdog_phase = phase;
    watchdog_limit = cycle + cycles;
  endtask

  always @(posedge clk)
    if (cycle > watchdog_limit)
      fail($sformatf("watchdog expired in %s at cycle %0d", watchdog_phase, cycle));

  // OUTPUT CHECK
  function automatic int expected_cycle(int index);
    return int'(out_lines[index][STREAM_BITS +: 32]);
  endfunction

  // Case file line of segment cycle s. The repeated block is driven repeat_count times, and the
  // expected words of its cycles repeat with it.
  function automatic int file_cycle(int s);
    if (repeat_count <= 1 || s < repeat_start + repeat_lines)
      return s;
    if (s < repeat_start + repeat_count * repeat_lines)
      return repeat_start + (s - repeat_start) % repeat_lines;
    return s - (repeat_count - 1) * repeat_lines;
  endfunction

  always @(negedge clk) begin
    int s;
    if (checking) begin
      if ($isunknown(out_valid))
        fail($sformatf("out_valid unknown at cycle %0d", cycle));
      s = cycle - seg_base;
      if (seg_open && s >= 0)
        check_output(s);
      else if (out_valid)
        fail($sformatf("out_valid high outside a segment at cycle %0d (after %s)", cycle, seg_name));
    end
  end

  function automatic void check_output(int s);
    int f = file_cycle(s);
    if (f < last_file_cycle)
      next_word = first_repeated_word;
    last_file_cycle = f;
    while (next_word < seg_words && expected_cycle(next_word) < f) begin
      if (expected_cycle(next_word) < tolerate_from)
        fail($sformatf("%s cycle %0d: expected word %0d missing", seg_name, expected_cycle(next_word), next_word));
      missed_words++;
      next_word++;
    end

    // The output register loads only with a word, and the clear of each segment empties it.
    if (!out_valid && s < tolerate_from && out_data !== held_out)
      fail($sformatf("%s cycle %0d: out_data changes while out_valid is low, %s", seg_name, s,
                     symbol_diff(held_out, out_data)));
    if (out_valid) begin
      held_out = out_data;
      if (next_word >= seg_words || expected_cycle(next_word) != f)
        fail($sformatf("%s cycle %0d: unexpected word %h...", seg_name, s, out_data[STREAM_BITS-1 -: 64]));
      if (out_data !== out_lines[next_word][STREAM_BITS-1:0])
        fail($sformatf("%s cycle %0d word %0d: %s", seg_name, s, next_word,
                       symbol_diff(out_lines[next_word][STREAM_BITS-1:0], out_data)));
      if (seen_words < LATENCY_WORDS)
        seen_log[seen_words] = out_data;
      if (first_seen < 0)
        first_seen = s;
      last_seen = s;
      seen_words++;
      next_word++;
    end
  endfunction

  // X CHECK
  always @(negedge clk)
    if (x_check_core && $isunknown({out_valid, out_data, scan_out[SCAN_CHAINS-2:0]}))
      fail($sformatf("unknown value on a clk output at cycle %0d", cycle));

  always @(negedge pclk)
    if (x_check_apb && $isunknown({prdata, pready, pslverr, scan_out[SCAN_CHAINS-1]}))
      fail($sformatf("unknown value on a pclk output at pclk cycle %0d", pclk_cycle));

  // PRDATA BETWEEN TRANSFERS
  // prdata loads only in a transfer. The value after edge e - 1 is compared with the one after
  // edge e - 2 when psel was low at edge e - 1.
  int          presetn_high = 0;
  bit          idle_before  = 1'b0;
  logic [31:0] idle_prdata  = '0;

  always @(posedge pclk) begin
    presetn_high = presetn ? presetn_high + 1 : 0;
    if (idle_before && presetn_high > APB_RESET_SETTLE && prdata !== idle_prdata)
      fail($sformatf("prdata changes from %08h to %08h between transfers at pclk cycle %0d", idle_prdata, prdata,
                     pclk_cycle));
    idle_before = !psel;
    idle_prdata = prdata;
  end

  // APB
  task automatic apb_lock();
    while (apb_busy)
      @(negedge pclk);
    apb_busy = 1'b1;
  endtask

  task automatic apb_unlock();
    apb_busy = 1'b0;
  endtask

  // Starts at a falling pclk edge, so that transfers follow each other without idle cycles.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int   waited = 0;
    logic ready;
    if ($realtime != pclk_fall_time)
      @(negedge pclk);
    paddr   = address;
    pwrite  = write;
    pwdata  = write ? data : 32'h0;
    psel    = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    forever begin
      #(APB_SAMPLE_NS);
      ready     = pready;
      read_data = prdata;
      error     = pslverr;
      @(posedge pclk);
      if ($isunknown(ready))
        fail($sformatf("pready unknown in an access to %03h", address));
      if (ready)
        break;
      waited++;
      if (waited > APB_WAIT_LIMIT)
        fail($sformatf("pready low for %0d pclk cycles in an access to %03h", waited, address));
      @(negedge pclk);
    end
    apb_done_cycle = cycle;
    if ($isunknown(error))
      fail($sformatf("pslverr unknown in an access to %03h", address));
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, address, data, unused, error);
    if (error)
      fail($sformatf("pslverr on a write of %08h to %03h", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error)
      fail($sformatf("pslverr on a read of %03h", address));
    if ($isunknown(data))
      fail($sformatf("unknown read data %08h from %03h", data, address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: %03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic write_setting(int index, logic [31:0] value);
    apb_write(SETTING_ADDR[index], value);
    settings_now[index] = value & SETTING_MASK[index];
    setting_writes++;
  endtask

  task automatic write_pilot(int entry, logic [31:0] low, logic [31:0] high);
    apb_write(ADDR_PILOT + 12'(8 * entry), low);
    apb_write(ADDR_PILOT + 12'(8 * entry + 4), high);
    store[2 * entry]           = low;
    store[2 * entry + 1]       = high;
    store_known[2 * entry]     = 1'b1;
    store_known[2 * entry + 1] = 1'b1;
  endtask

  task automatic expect_settings(string what);
    for (int r = 0; r < 4; r++)
      apb_expect(SETTING_ADDR[r], settings_now[r], what);
  endtask

  task automatic expect_info(logic [2:0] flags, string what);
    logic [31:0] data;
    apb_read(ADDR_INFO, data);
    if ((data & INFO_RESERVED) != 0 || data[15:8] != 8'(LANES) || data[2:0] != flags)
      fail($sformatf("%s: INFO reads %08h, expected %08h", what, data, {16'h0, 8'(LANES), 5'h0, flags}));
  endtask

  // Polls INFO until its flags settle to the given value.
  task automatic wait_info(logic [2:0] flags, string what);
    logic [31:0] data;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      apb_read(ADDR_INFO, data);
      if ((data & INFO_RESERVED) != 0 || data[15:8] != 8'(LANES))
        fail($sformatf("%s: INFO reads %08h", what, data));
      if (data[2:0] == flags)
        return;
    end
    fail($sformatf("%s: INFO still %08h after %0d reads, waiting for flags %03b", what, data, POLL_LIMIT, flags));
  endtask

  // WAITS
  task automatic wait_cycles(int count);
    int target = cycle + count;
    while (cycle < target)
      @(posedge clk);
  endtask

  // Returns at the falling clk edge of segment cycle s.
  task automatic wait_drive_slot(int s);
    do
      @(negedge clk);
    while (cycle - seg_base < s);
  endtask

  // RESETS
  task automatic wait_core_reset_minimum();
    int clk_start  = cycle;
    int pclk_start = pclk_cycle;
    while (cycle < clk_start + CORE_RESET_CLK || pclk_cycle < pclk_start + CORE_RESET_PCLK)
      @(posedge clk);
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic hold_core_reset();
    wait_core_reset_minimum();
    release_core_reset();
  endtask

  task automatic hold_apb_reset();
    int pclk_start = pclk_cycle;
    while (pclk_cycle < pclk_start + APB_RESET_PCLK)
      @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  task automatic apb_defaults();
    enabled = 1'b0;
    for (int r = 0; r < 4; r++)
      settings_now[r] = SETTING_RESET[r];
  endtask

  // Both resets from time 0. Outside both_resets the core reset is held while INFO is read and the
  // bus then idles, so that prdata is watched between transfers while the core is in reset.
  task automatic initial_reset();
    bit probe_done = (test == "both_resets");
    apb_defaults();
    for (int w = 0; w < 256; w++)
      store_known[w] = 1'b0;
    fork
      begin
        wait_core_reset_minimum();
        wait (probe_done);
        release_core_reset();
        checking = 1'b1;
        if (test == "both_resets")
          x_check_core = 1'b1;
      end
      begin
        hold_apb_reset();
        if (test == "both_resets")
          x_check_apb = 1'b1;
        if (!probe_done) begin
          apb_lock();
          wait_info(3'b011, "INFO during the first core reset");
          apb_unlock();
          repeat (RESET_IDLE_PCLK)
            @(posedge pclk);
          probe_done = 1'b1;
        end
      end
    join
  endtask

  // CASE FILES
  function automatic bit file_exists(string path);
    int fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic string case_path(string name, string kind);
    return $sformatf("%s/%s.%s.hex", case_dir, name, kind);
  endfunction

  task automatic find_segments(string run, ref string names[$]);
    names.delete();
    if (file_exists(case_path(run, "cfg"))) begin
      names.push_back(run);
      return;
    end
    for (int k = 1; file_exists(case_path($sformatf("%s_%0d", run, k), "cfg")); k++)
      names.push_back($sformatf("%s_%0d", run, k));
    if (names.size() == 0)
      fail($sformatf("no case files for %s in %s", run, case_dir));
  endtask

  // The words of a case must have the width of the ports.
  task automatic check_line_width(string path, int digits);
    string line;
    int    fd = $fopen(path, "r");
    int    length;
    do begin
      line = "";
      void'($fgets(line, fd));
    end while (line.len() > 0 && line.substr(0, 1) == "//");
    $fclose(fd);
    length = line.len();
    while (length > 0 && (line[length-1] == "\n" || line[length-1] == "\r" || line[length-1] == " "))
      length--;
    if (length != digits)
      fail($sformatf("%s: lines of %0d digits, the ports take %0d (LANES = %0d)", path, length, digits, LANES));
  endtask

  task automatic load_segment(string name);
    seg_name = name;
    foreach (cfg_words[i])
      cfg_words[i] = CFG_SENTINEL;
    $readmemh(case_path(name, "cfg"), cfg_words);
    if (cfg_words[CFG_WORDS-1] === CFG_SENTINEL || $isunknown(cfg_words[CFG_WORDS-1]))
      fail($sformatf("%s: settings file shorter than %0d lines", case_path(name, "cfg"), CFG_WORDS));
    seg_cycles   = int'(cfg_words[4]);
    seg_words    = int'(cfg_words[5]);
    seg_event    = int'(cfg_words[6]);
    repeat_start = int'(cfg_words[7 + 256]);
    repeat_lines = int'(cfg_words[8 + 256]);
    repeat_count = int'(cfg_words[9 + 256]);
    if (test == "copy_sweep" && repeat_count > COPY_SPANS)
      repeat_count = COPY_SPANS;
    if (seg_cycles < 1 || seg_cycles > MAX_LINES || seg_words < 0 || seg_words > MAX_LINES)
      fail($sformatf("%s: %0d traffic cycles and %0d words do not fit the bench", name, seg_cycles, seg_words));
    if (repeat_count < 1 || (repeat_count > 1 && (repeat_lines < 1 || repeat_start < 0
                                                  || repeat_start + repeat_lines > seg_cycles)))
      fail($sformatf("%s: block of %0d lines from line %0d driven %0d times does not fit %0d lines", name,
                     repeat_lines, repeat_start, repeat_count, seg_cycles));
    driven_cycles = seg_cycles + (repeat_count - 1) * repeat_lines;

    if (!file_exists(case_path(name, "in")))
      fail($sformatf("%s is missing", case_path(name, "in")));
    check_line_width(case_path(name, "in"), STREAM_BITS / 4 + 1);
    in_lines[seg_cycles-1] = {1'b0, {STREAM_BITS{1'b1}}};
    $readmemh(case_path(name, "in"), in_lines, 0, seg_cycles - 1);
    if (in_lines[seg_cycles-1] === {1'b0, {STREAM_BITS{1'b1}}} || $isunknown(in_lines[seg_cycles-1]))
      fail($sformatf("%s holds fewer than %0d lines", case_path(name, "in"), seg_cycles));

    if (seg_words > 0) begin
      if (!file_exists(case_path(name, "out")))
        fail($sformatf("%s is missing", case_path(name, "out")));
      out_lines[seg_words-1][STREAM_BITS +: 32] = 32'hFFFF_FFFF;
      $readmemh(case_path(name, "out"), out_lines, 0, seg_words - 1);
      if (expected_cycle(seg_words - 1) == -1 || $isunknown(out_lines[seg_words-1]))
        fail($sformatf("%s holds fewer than %0d lines", case_path(name, "out"), seg_words));
      for (int i = 1; i < seg_words; i++)
        if (expected_cycle(i) <= expected_cycle(i - 1))
          fail($sformatf("%s: cycles out of order at line %0d", case_path(name, "out"), i + 1));
    end
    first_repeated_word = 0;
    while (first_repeated_word < seg_words && expected_cycle(first_repeated_word) < repeat_start)
      first_repeated_word++;

    status_count = 0;
    if (file_exists(case_path(name, "status"))) begin
      foreach (status_lines[i])
        status_lines[i] = STATUS_SENTINEL;
      $readmemh(case_path(name, "status"), status_lines);
      while (status_count < MAX_STATUS && status_lines[status_count] !== STATUS_SENTINEL)
        status_count++;
      if (status_count == 0)
        fail($sformatf("%s holds no STATUS sample", case_path(name, "status")));
      if (repeat_count > 1)
        fail($sformatf("%s: STATUS samples in a segment with a repeated block", name));
    end

    // Without the file a segment has no decision that changes STATUS.
    decision_count = 0;
    timeline_known = (repeat_count == 1);
    if (file_exists(case_path(name, "decisions"))) begin
      foreach (decision_lines[i])
        decision_lines[i] = STATUS_SENTINEL;
      $readmemh(case_path(name, "decisions"), decision_lines);
      while (decision_count < MAX_DECISIONS && decision_lines[decision_count] !== STATUS_SENTINEL)
        decision_count++;
      if (decision_count == 0 || decision_count == MAX_DECISIONS)
        fail($sformatf("%s holds %0d decisions", case_path(name, "decisions"), decision_count));
      if (repeat_count > 1)
        fail($sformatf("%s: decisions in a segment with a repeated block", name));
      for (int k = 1; k < decision_count; k++)
        if (decision_cycle(k) <= decision_cycle(k - 1))
          fail($sformatf("%s: cycles out of order at line %0d", case_path(name, "decisions"), k + 1));
    end

    // Pilot writes: the cycle, the entry, the high word and the low word of each
    pilot_count = 0;
    if (file_exists(case_path(name, "pilots"))) begin
      foreach (pilot_lines[i])
        pilot_lines[i] = PILOT_SENTINEL;
      $readmemh(case_path(name, "pilots"), pilot_lines);
      while (pilot_count < MAX_PILOT_WRITES && pilot_lines[pilot_count] !== PILOT_SENTINEL)
        pilot_count++;
      if (pilot_count == 0 || pilot_count == MAX_PILOT_WRITES)
        fail($sformatf("%s holds %0d pilot writes", case_path(name, "pilots"), pilot_count));
      if (repeat_count > 1)
        fail($sformatf("%s: pilot writes in a segment with a repeated block", name));
    end

    settings_event = 1'b0;
    if (seg_event != NO_EVENT && file_exists(case_path(name, "ev"))) begin
      event_words[3] = CFG_SENTINEL;
      $readmemh(case_path(name, "ev"), event_words);
      if (event_words[3] === CFG_SENTINEL || $isunknown(event_words[3]))
        fail($sformatf("%s holds fewer than 4 lines", case_path(name, "ev")));
      settings_event = 1'b1;
    end
  endtask

  // SEGMENT SET-UP
  // The traffic has ended, so STATUS holds still until the clear of the disable empties it. The first
  // read returns the counts that no read of the segment has returned and clears them, so what the
  // reads returned adds up to the segment's events. A read that crosses with the disable returns the
  // other fields with both counts 0, or 0.
  task automatic disable_subcarrier();
    logic [31:0] earlier;
    logic [31:0] crossing;
    apb_lock();
    apb_read(ADDR_STATUS, earlier);
    apb_write(ADDR_CTRL, 32'h0);
    apb_read(ADDR_STATUS, crossing);
    apb_unlock();
    enabled    = 1'b0;
    need_clear = 1'b0;
    if (end_status_known)
      check_sum({"before ", seg_name}, end_read[0] + int'(earlier[23:16]), end_read[1] + int'(earlier[31:24]),
                end_events[0], end_events[1]);
    if (end_status_known && earlier !== end_status)
      fail($sformatf("before %s: STATUS reads %08h before the disable, the model %08h", seg_name, earlier,
                     end_status));
    if (crossing !== {16'h0, earlier[15:0]} && crossing !== 32'h0)
      fail($sformatf("before %s: STATUS reads %08h during the disable, %08h before it", seg_name, crossing, earlier));
    wait_cycles(DISABLE_SETTLE);
    apb_lock();
    apb_expect(ADDR_STATUS, 32'h0, {"STATUS after the disable before ", seg_name});
    apb_unlock();
    $display("before %s: STATUS %08h before the disable, %08h during it, 0 after it", seg_name, earlier, crossing);
  endtask

  // Each setting is written twice, a decoy first, and the enable follows at once, so that the second
  // write and the enable meet a copy in flight. The segment's words show which values the core took.
  // In the first segment the enable's limit counts from the last INFO read that still shows a copy in
  // flight, and INFO shows the open port a few pclk cycles late, which the limit absorbs. In the
  // second a STATUS read waits behind the copies, so it starts together with the enable.
  task automatic enable_behind_copies();
    logic [31:0] data;
    int          written;
    int          copied;
    int          polls = 0;
    for (int r = 0; r < 4; r++) begin
      write_setting(r, cfg_words[r] ^ SETTING_DECOY[r]);
      write_setting(r, cfg_words[r]);
    end
    apb_write(ADDR_CTRL, 32'h1);
    enabled = 1'b1;
    written = apb_done_cycle;
    if (seg_index % 2 == 1) begin
      apb_expect(ADDR_STATUS, 32'h0, {seg_name, " STATUS during the enable"});
      expect_settings({seg_name, " settings"});
      return;
    end

    apb_read(ADDR_INFO, data);
    if (!data[1])
      fail($sformatf("%s: INFO reads %08h, no copy in flight for the enable to meet", seg_name, data));
    while (!data[2] && polls < POLL_LIMIT) begin
      if (data[1])
        copied = apb_done_cycle;
      apb_read(ADDR_INFO, data);
      polls++;
    end
    if (!data[2])
      fail($sformatf("%s: INFO still %08h after %0d reads, the enable never takes effect", seg_name, data, polls));
    $display("%s: INFO shows the enable in effect %0d cycles after the CTRL write, %0d after the copies",
             seg_name, apb_done_cycle - written, apb_done_cycle - copied);
    if (apb_done_cycle - copied > ENABLE_LIMIT)
      fail($sformatf("%s: enable in effect %0d cycles after the copies, limit %0d", seg_name,
                     apb_done_cycle - copied, ENABLE_LIMIT));
    expect_settings({seg_name, " settings"});
  endtask

  // The checker reads only entry 0 and the pilot words of its spacing, so only those are loaded.
  function automatic bit entry_used(int entry);
    int spacing       = int'(cfg_words[3][6:0]);
    int event_spacing = settings_event ? int'(event_words[3][6:0]) : spacing;
    if (entry > 111)
      return 1'b0;
    return spacing <= 1 || event_spacing <= 1 || entry % spacing == 0 || entry % event_spacing == 0;
  endfunction

  function automatic bit entry_differs(int entry);
    return !store_known[2*entry] || !store_known[2*entry+1] ||
           store[2*entry] !== cfg_words[7 + 2*entry] || store[2*entry+1] !== cfg_words[8 + 2*entry];
  endfunction

  task automatic prepare_segment(ending_t ending);
    bit differs = need_clear;
    bit race;
    bit kept;
    arm_watchdog({seg_name, " set-up"}, 60000);
    for (int r = 0; r < 4; r++)
      if (settings_now[r] !== (cfg_words[r] & SETTING_MASK[r]))
        differs = 1'b1;
    for (int k = 0; k < 128; k++)
      if (entry_used(k) && entry_differs(k))
        differs = 1'b1;

    // Settings written while the port is open would wait for a span boundary, so clear first.
    if (enabled && differs)
      disable_subcarrier();
    race = (test == "enable") && !enabled;

    // After a core reset with nothing to change nothing is written. The enable that the APB side kept
    // must start the subcarrier again once the settings have been sent.
    kept = enabled && !differs;
    apb_lock();
    if (!race && !kept)
      for (int r = 0; r < 4; r++)
        write_setting(r, cfg_words[r]);
    for (int k = 0; k < 128; k++)
      if (entry_used(k) && entry_differs(k))
        write_pilot(k, cfg_words[7 + 2*k], cfg_words[8 + 2*k]);
    if (ending == END_CORE_RESET) begin
      write_pilot(PROBE_ENTRY, PROBE_LOW, PROBE_HIGH);
      apb_write(ADDR_PILOT + 12'(8 * PROBE_ENTRY), ~PROBE_LOW);
    end
    if (race) begin
      enable_behind_copies();
    end
    else begin
      expect_settings({seg_name, " settings"});
      if (!enabled) begin
        apb_write(ADDR_CTRL, 32'h1);
        enabled = 1'b1;
      end
      else begin
        wait_info(3'b100, {seg_name, " after the core reset"});
        $display("%s: INFO shows the enable in effect after the core reset, with nothing written", seg_name);
      end
    end
    apb_unlock();
    while (cycle < apb_done_cycle + ENABLE_WAIT)
      @(posedge clk);
  endtask

  // TRAFFIC
  task automatic drive_traffic(int last);
    for (int s = 0; s < last; s++) begin
      @(negedge clk);
      if (cycle - seg_base != s)
        fail($sformatf("%s: traffic line %0d driven in cycle %0d", seg_name, s, cycle - seg_base));
      {in_valid, in_data} = in_lines[file_cycle(s)];
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_data  = '0;
  endtask

  task automatic settings_event_thread();
    if (settings_event) begin
      while (cycle - seg_base <= seg_event)
        @(posedge clk);
      apb_lock();
      for (int r = 0; r < 4; r++)
        write_setting(r, event_words[r]);
      apb_unlock();
      event_pending = 1'b0;
    end
  endtask

  // Each pilot write starts in the first pclk cycle after its cycle. The case holds for every edge at
  // which the store can be written up to the end of the window, so the access must end within it.
  task automatic pilot_write_thread();
    for (int i = 0; i < pilot_count; i++) begin
      int          start = int'(pilot_lines[i][127:96]);
      int          entry = int'(pilot_lines[i][95:64]);
      logic [31:0] high  = pilot_lines[i][63:32];
      logic [31:0] low   = pilot_lines[i][31:0];
      if (entry > 127)
        fail($sformatf("%s: pilot write to entry %0d", seg_name, entry));
      while (cycle - seg_base <= start)
        @(posedge clk);
      apb_lock();
      write_pilot(entry, low, high);
      apb_unlock();
      $display("%s: pilot entry %0d written from cycle %0d to %0d", seg_name, entry, start, apb_done_cycle - seg_base);
      if (apb_done_cycle - seg_base > start + PILOT_WINDOW)
        fail($sformatf("%s: pilot write from cycle %0d ends in cycle %0d, after its window of %0d", seg_name, start,
                       apb_done_cycle - seg_base, PILOT_WINDOW));
    end
  endtask

  // Keeps the bus free for a settings event that is due soon.
  task automatic yield_to_event();
    if (event_pending && cycle - seg_base + EVENT_GUARD >= seg_event)
      wait (!event_pending);
  endtask

  // All pilot words rewritten with their values and read back while traffic runs.
  task automatic pilot_access_thread();
    logic [31:0] data;
    for (int k = 0; k < 128; k++) begin
      yield_to_event();
      apb_lock();
      write_pilot(k, cfg_words[7 + 2*k], cfg_words[8 + 2*k]);
      apb_unlock();
      if (cycle - seg_base < driven_cycles)
        pilot_done_in_traffic += 2;
    end
    for (int w = 0; w < 256; w++) begin
      yield_to_event();
      apb_lock();
      apb_read(ADDR_PILOT + 12'(4 * w), data);
      apb_unlock();
      if (data !== cfg_words[7 + w])
        fail($sformatf("%s: pilot word %0d reads %08h, expected %08h", seg_name, w, data, cfg_words[7 + w]));
      if (cycle - seg_base < driven_cycles)
        pilot_done_in_traffic++;
    end
    pilot_last_cycle = cycle - seg_base;
  endtask

  // STATUS TRACKING
  // Every STATUS read of a segment is checked against the decisions of its case. A read returns the
  // fields after the decisions that it has seen, and in each count the increments of the decisions
  // since the read before, up to 255. It has seen every decision that the model applies at least two
  // cycles before it starts and none from the cycle in which it ends. With the monitors bound, the
  // edge at which the checker sampled fixes the number of decisions seen.
  int read_seen      = 0;         // decisions seen by the last read of the segment
  int read_counts [2];            // slips and lock losses that the reads of the segment returned
  bit read_saturated = 1'b0;
  bit tracking       = 1'b0;      // the segment's STATUS is known, until the clear that ends it
  int read_peak      = 0;         // largest count that a read returned

  function automatic int decision_cycle(int k);
    return int'(decision_lines[k][63:32]);
  endfunction

  function automatic int events_between(int first, int last, int field);
    int total = 0;
    for (int j = first; j < last; j++)
      total += int'(decision_lines[j][16 + 8 * field +: 8]);
    return total;
  endfunction

  // The value of a read that has seen k decisions
  function automatic logic [31:0] value_after(int k);
    int slips  = events_between(read_seen, k, 0);
    int losses = events_between(read_seen, k, 1);
    return {8'((losses > 255) ? 255 : losses), 8'((slips > 255) ? 255 : slips),
            (k == 0) ? 16'h0 : decision_lines[k-1][15:0]};
  endfunction

  function automatic void start_tracking();
    tracking       = timeline_known;
    read_seen      = 0;
    read_counts    = '{0, 0};
    read_saturated = 1'b0;
  endfunction

  // What the reads returned against the events, where no count saturated between two reads
  function automatic void check_sum(string what, int slips_read, int losses_read, int slips, int losses);
    $display("%s: the reads returned %0d slips and %0d lock losses, the model counts %0d and %0d", what,
             slips_read, losses_read, slips, losses);
    if (!read_saturated && (slips_read != slips || losses_read != losses))
      fail($sformatf("%s: the reads returned %0d slips and %0d lock losses, the model counts %0d and %0d", what,
                     slips_read, losses_read, slips, losses));
  endfunction

  // start and finish are the segment cycles in which the read started and ended, and samples the
  // monitors' count of sampling reads before it. A read that may meet the clear of the segment's
  // end can also return 0.
  function automatic void check_read(logic [31:0] value, int start, int finish, int samples, bit may_clear,
                                     string what);
    int    first;
    int    last;
    bit    found = 1'b0;
    string seen = "";
    if (!tracking)
      return;
    first = read_seen;
    while (first < decision_count && decision_cycle(first) + 2 < start)
      first++;
    last = first;
    while (last < decision_count && decision_cycle(last) < finish)
      last++;
    if (cpr_tb_probes::bound && cpr_tb_probes::status_samples == samples + 1) begin
      first = read_seen;
      while (first < decision_count && seg_base + decision_cycle(first) + 1 < cpr_tb_probes::status_sample_edge)
        first++;
      last = first;
    end
    for (int k = first; k <= last; k++) begin
      seen = {seen, $sformatf(" %08h", value_after(k))};
      if (!found && value === value_after(k)) begin
        found = 1'b1;
        read_seen = k;
      end
    end
    if (!found && may_clear && value === 32'h0) begin
      tracking = 1'b0;
      return;
    end
    if (!found && may_clear)
      seen = {seen, " or 0"};
    if (!found)
      fail($sformatf("%s: STATUS reads %08h from cycle %0d to %0d, the model%s", what, value, start, finish, seen));
    read_counts[0] += int'(value[23:16]);
    read_counts[1] += int'(value[31:24]);
    read_saturated |= (value[23:16] == 8'hFF) || (value[31:24] == 8'hFF);
    if (int'(value[23:16]) > read_peak)
      read_peak = int'(value[23:16]);
    if (int'(value[31:24]) > read_peak)
      read_peak = int'(value[31:24]);
  endfunction

  task automatic tracked_read(input string what, input bit may_clear, output logic [31:0] data);
    int start   = cycle - seg_base;
    int samples = cpr_tb_probes::status_samples;
    apb_read(ADDR_STATUS, data);
    check_read(data, start, apb_done_cycle - seg_base, samples, may_clear, what);
  endtask

  // STATUS read at each sample cycle. The model's value holds from the sample cycle for the whole
  // window, so the cycle at which the core answers within it does not matter.
  task automatic status_thread();
    logic [31:0] data;
    for (int i = 0; i < status_count; i++) begin
      int sample = int'(status_lines[i][63:32]);
      while (cycle - seg_base < sample)
        @(posedge clk);
      apb_lock();
      tracked_read($sformatf("%s cycle %0d", seg_name, sample), 1'b0, data);
      apb_unlock();
      if (apb_done_cycle - seg_base > sample + STATUS_WINDOW)
        fail($sformatf("%s: STATUS read from cycle %0d ends in cycle %0d, after its window of %0d", seg_name,
                       sample, apb_done_cycle - seg_base, STATUS_WINDOW));
      if (data !== status_lines[i][31:0])
        fail($sformatf("%s cycle %0d: STATUS reads %08h, expected %08h", seg_name, sample, data,
                       status_lines[i][31:0]));
    end
    if (status_count > 0)
      $display("%s: %0d STATUS reads match the model", seg_name, status_count);
  endtask

  // After a reset STATUS is read until the access is served without pslverr. Every read returns 0,
  // and the served one shows the counts cleared by the reset or by the disable that it causes.
  task automatic expect_status_cleared(string what);
    logic [31:0] data;
    logic        error;
    int          refused = 0;
    do begin
      apb_access(1'b0, ADDR_STATUS, 32'h0, data, error);
      if (data !== 32'h0)
        fail($sformatf("%s: STATUS reads %08h with pslverr %b", what, data, error));
      if (error)
        refused++;
    end while (error && refused < POLL_LIMIT);
    if (error)
      fail($sformatf("%s: STATUS still ends with pslverr after %0d reads", what, refused));
    $display("%s: STATUS reads 0 once served, after %0d reads with pslverr", what, refused);
  endtask

  // One extra settings write before the reset, so that the first reset follows an odd number of
  // settings writes and the second an even number. It is still crossing when the reset starts.
  task automatic parity_write_thread();
    bit want_odd = (seg_index % 2 == 0);
    wait (!event_pending);
    if ((setting_writes % 2 == 1) != want_odd) begin
      while (cycle - seg_base < end_cycle - 16)
        @(posedge clk);
      apb_lock();
      write_setting(3, settings_now[3]);
      apb_unlock();
    end
  endtask

  // CHECKER writes that change only miss_limit, which a locked stream without misses never uses. In
  // every second span an early write leaves a copy waiting. The swept write starts one clk cycle
  // later in each span, over one pclk period, so that the core takes some copies in the cycle of a
  // span boundary. The spans follow each other at full load, 128 cycles apart.
  task automatic copy_sweep_thread();
    int pass   = 0;
    int writes = 0;
    int boundary;
    if (!cpr_tb_probes::bound)
      fail("copy_sweep needs the monitors of tb/cpr_probes.sv bound into the block");
    do
      @(negedge clk);
    while (!cpr_tb_probes::boundary);
    boundary = cycle;
    while (cycle - seg_base < driven_cycles - 3 * SPAN_WORDS) begin
      apb_lock();
      if (pass % 2 == 1) begin
        while (cycle < boundary + 32)
          @(negedge clk);
        writes++;
        write_setting(3, {settings_now[3][31:20], 4'(4 + writes % 12), settings_now[3][15:0]});
      end
      while (cycle < boundary + SPAN_WORDS - COPY_LEAD + pass % COPY_OFFSETS)
        @(negedge clk);
      writes++;
      write_setting(3, {settings_now[3][31:20], 4'(4 + writes % 12), settings_now[3][15:0]});
      apb_unlock();
      boundary += SPAN_WORDS;
      pass++;
    end
  endtask

  // READS RUN
  // Around each span decision after the first lock, in turn: a STATUS read aimed to reach the checker
  // one cycle before the decision, in its cycle or one after it, which the pclk edges round by up to
  // 3 cycles either way, and then a back-to-back pair in mid-span; an aimed read and one in mid-span;
  // or, with the decision's counts unread, a read of INFO, a STATUS write, and a pilot word read or a
  // read of CTRL and a pilot entry rewritten with its own value, then STATUS. In reads_1 the decisions
  // from UNREAD_FIRST to UNREAD_LAST are not read, so that the counts climb past 3. Before an ending
  // event the reads stop ahead of the last count change, so that the event meets counts that no read
  // has returned. After a normal end a last read returns the rest, and what the reads returned must
  // add up to the events.
  localparam int AIM_OFFSETS   = 3;
  localparam int UNREAD_FIRST  = 12;
  localparam int UNREAD_LAST   = 19;
  localparam int UNREAD_MARGIN = 80;       // cycles from the last count change to the ending event, at least
  localparam int MID_SPAN      = 40;       // cycles after a decision at which the mid-span reads start

  int aim_latency   = 7;                   // clk cycles from the setup phase to the checker
  int aim_total     = 0;
  int aim_count     = 0;
  int aimed_reads   = 0;
  int other_unread  = 0;                   // other accesses made while counts were unread
  int back_to_back  = 0;
  bit across_done   = 1'b0;

  // Counts of the decisions that the model has applied by now and no read has returned
  function automatic bit counts_unread();
    int k = read_seen;
    while (k < decision_count && seg_base + decision_cycle(k) + 2 < cycle)
      k++;
    return events_between(read_seen, k, 0) + events_between(read_seen, k, 1) > 0;
  endfunction

  // Starts at the falling pclk edge from which the read reaches the checker closest to cycle target.
  task automatic aimed_read(int target, string what);
    logic [31:0] data;
    int          launch;
    int          starts = cpr_tb_probes::status_starts;
    do
      @(negedge pclk);
    while (cycle + aim_latency < target - 3);
    launch = cycle;
    tracked_read(what, 1'b0, data);
    if (cpr_tb_probes::bound && cpr_tb_probes::status_starts == starts + 1) begin
      aim_total += cpr_tb_probes::status_start_cycle - launch;
      aim_count++;
      aim_latency = (aim_total + aim_count / 2) / aim_count;
    end
    aimed_reads++;
  endtask

  task automatic wait_until(int target);
    while (cycle < target)
      @(posedge clk);
  endtask

  // A pilot entry is rewritten with its own value, because the model takes the store as configured.
  task automatic other_accesses(int k);
    logic [31:0] data;
    logic        error;
    int          entry = 8 * (k % 14);
    other_unread += int'(counts_unread());
    apb_read(ADDR_INFO, data);
    apb_access(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, data, error);
    if (error)
      fail($sformatf("%s: STATUS write ends with pslverr", seg_name));
    if (k % 2 == 0) begin
      apb_expect(ADDR_PILOT + 12'(8 * entry + 4 * (k % 4 / 2)), cfg_words[7 + 2 * entry + k % 4 / 2],
                 {seg_name, " pilot word between STATUS reads"});
    end
    else begin
      apb_expect(ADDR_CTRL, 32'h1, {seg_name, " CTRL between STATUS reads"});
      write_pilot(entry, cfg_words[7 + 2 * entry], cfg_words[8 + 2 * entry]);
    end
  endtask

  task automatic reads_thread(ending_t ending);
    logic [31:0] data;
    int          last = decision_count;
    if (ending != END_PLAIN) begin
      while (last > 0 && (decision_lines[last-1][31:16] == 16'h0 || decision_cycle(last - 1) >= end_cycle - UNREAD_MARGIN))
        last--;
      if (last < 2)
        fail($sformatf("%s: no count change to leave unread before %s", seg_name, ending_text(ending)));
      last--;
    end
    apb_lock();
    for (int k = 1; k < last; k++) begin
      int decision = seg_base + decision_cycle(k);
      string what = $sformatf("%s decision %0d", seg_name, k);
      if (seg_name == "reads_1" && k >= UNREAD_FIRST && k <= UNREAD_LAST) begin
        wait_until(decision + MID_SPAN);
        other_accesses(k);
        continue;
      end
      case (k % 3)
        0: begin
          aimed_read(decision + aimed_reads % AIM_OFFSETS - 1, {what, ", aimed"});
          wait_until(decision + MID_SPAN);
          tracked_read({what, ", first of a pair"}, 1'b0, data);
          tracked_read({what, ", second of a pair"}, 1'b0, data);
          back_to_back++;
        end
        1: begin
          aimed_read(decision + aimed_reads % AIM_OFFSETS - 1, {what, ", aimed"});
          wait_until(decision + MID_SPAN);
          tracked_read({what, ", mid-span"}, 1'b0, data);
        end
        default: begin
          wait_until(decision + 8);
          other_accesses(k);
          tracked_read({what, ", after other accesses"}, 1'b0, data);
        end
      endcase
    end
    if (ending == END_PLAIN) begin
      wait_until(seg_base + driven_cycles + DRAIN_CYCLES);
      tracked_read({seg_name, " after the traffic"}, 1'b0, data);
      check_sum(seg_name, read_counts[0], read_counts[1], events_between(0, decision_count, 0),
                events_between(0, decision_count, 1));
    end
    apb_unlock();
  endtask

  // A STATUS read in flight as a reset starts, with counts unread. A core reset ends it with pslverr
  // unless the core answered first. The master drops a transfer that the APB reset meets, while the
  // core still finishes the request. Either way the reset's own clear, or that of the disable which
  // the APB defaults cause, leaves both counts 0.
  task automatic read_across_reset(bit apb_side);
    logic [31:0] data;
    logic        error;
    bit          dropped;
    int          samples;
    int          start;
    string       outcome;
    string       sampled;
    across_done = 1'b0;
    wait_until(seg_base + end_cycle - 60);
    apb_lock();
    do
      @(negedge pclk);
    while (cycle + aim_latency < seg_base + end_cycle - 3);
    samples = cpr_tb_probes::status_samples;
    start = cycle - seg_base;
    sweep_access(1'b0, ADDR_STATUS, 32'h0, data, error, dropped);
    if (!dropped && !error)
      check_read(data, start, cycle - seg_base, samples, 1'b0, {seg_name, " STATUS read across the reset"});
    else if (!dropped && data !== 32'h0)
      fail($sformatf("%s: STATUS read across the core reset ends with pslverr and %08h", seg_name, data));
    if (dropped)
      outcome = "dropped by the master";
    else if (error)
      outcome = "ends with pslverr";
    else
      outcome = $sformatf("returns %08h", data);
    if (!cpr_tb_probes::bound)
      sampled = "";
    else if (cpr_tb_probes::status_samples > samples)
      sampled = $sformatf(", sampled by the checker at edge %0d of the reset",
                          cpr_tb_probes::status_sample_edge - seg_base - end_cycle);
    else
      sampled = ", never sampled by the checker";
    if (apb_side)
      $display("%s: STATUS read across the APB reset %s%s", seg_name, outcome, sampled);
    else
      $display("%s: STATUS read across the core reset %s%s", seg_name, outcome, sampled);
    across_done = 1'b1;
    apb_unlock();
  endtask

  task automatic check_reads_coverage();
    string offsets = "";
    if (!cpr_tb_probes::bound)
      fail("reads needs the monitors of tb/cpr_probes.sv bound into the block");
    for (int k = 0; k < 9; k++)
      offsets = {offsets, $sformatf(" %0d:%0d", k - 4, cpr_tb_probes::change_samples[k])};
    $display("reads: %0d aimed reads, %0d STATUS reads sampled by the checker, aim latency %0d cycles", aimed_reads,
             cpr_tb_probes::status_samples, aim_latency);
    $display("reads: samples by edge from a count change:%s; %0d held over one", offsets,
             cpr_tb_probes::held_at_change);
    $display("reads: %0d other accesses with counts unread, %0d back-to-back pairs, largest count returned %0d",
             other_unread, back_to_back, read_peak);
    if (cpr_tb_probes::change_samples[3] == 0 || cpr_tb_probes::change_samples[4] == 0
        || cpr_tb_probes::change_samples[6] == 0 || cpr_tb_probes::held_at_change == 0 || other_unread == 0
        || back_to_back == 0 || read_peak < 4)
      fail("the reads missed a case");
  endtask

  // SEGMENT ENDINGS
  task automatic close_segment();
    for (int i = next_word; i < seg_words; i++) begin
      if (expected_cycle(i) < tolerate_from)
        fail($sformatf("%s cycle %0d: expected word %0d missing", seg_name, expected_cycle(i), i));
      missed_words++;
    end
    next_word = seg_words;
    seg_open  = 1'b0;
  endtask

  // The probe writes the high word of PROBE_ENTRY as the core reset starts. The request reaches a
  // core that is already in reset, and the core takes a request only after seeing it low since the
  // reset, so the entry keeps its value. The reset is then held until the accesses end, which is
  // longer than the minimum that the core_reset run keeps.
  function automatic bit reset_probe(ending_t ending);
    return ending == END_CORE_RESET && test != "core_reset";
  endfunction

  task automatic core_reset_ending();
    logic [31:0] data;
    logic        error;
    bit          probe = reset_probe(END_CORE_RESET);
    bit          pilot_first = (test == "core_reset") && (seg_index % 2 == 1);
    bit          during_done = 1'b0;
    if (test == "reads")
      fork
        read_across_reset(1'b0);
      join_none
    wait_drive_slot(end_cycle);
    $display("%s: core reset after %0d settings writes", seg_name, setting_writes);
    rst_n    = 1'b0;
    in_valid = 1'b0;
    in_data  = '0;
    fork
      begin
        apb_lock();
        if (probe) begin
          apb_access(1'b1, ADDR_PILOT + 12'(8 * PROBE_ENTRY + 4), ~PROBE_HIGH, data, error);
          if (error !== 1'b1)
            fail($sformatf("%s: pilot write at the start of the core reset ends without pslverr", seg_name));
        end
        apb_access(1'b0, ADDR_STATUS, 32'h0, data, error);
        apb_unlock();
        if (error !== 1'b1)
          fail($sformatf("%s: STATUS read during the core reset ends without pslverr", seg_name));
        during_done = 1'b1;
      end
    join_none
    fork
      wait_core_reset_minimum();
      if (probe)
        wait (during_done);
    join
    release_core_reset();
    close_segment();
    if (apb_busy)
      fail($sformatf("%s: STATUS read from the core reset still waits when the reset ends", seg_name));

    // Words offered as the reset ends must be dropped.
    fork
      begin
        in_valid = 1'b1;
        in_data  = in_lines[0][STREAM_BITS-1:0];
        @(negedge clk);
        @(negedge clk);
        in_valid = 1'b0;
        in_data  = '0;
      end
      // INFO.core_in_reset stays 1 for some cycles after rst_n rises, so a core access in the first
      // pclk cycle ends with pslverr. Every second core_reset segment tries a pilot write there.
      begin
        apb_lock();
        if (pilot_first) begin
          apb_access(1'b1, ADDR_PILOT + 12'(8 * PROBE_ENTRY + 4), ~PROBE_HIGH, data, error);
          if (error !== 1'b1)
            fail($sformatf("%s: pilot write as the core reset ends gives no pslverr", seg_name));
          $display("%s: pilot write as the reset ends gives pslverr", seg_name);
        end
        else begin
          apb_access(1'b0, ADDR_STATUS, 32'h0, data, error);
          if (error !== 1'b1 || data !== 32'h0)
            fail($sformatf("%s: STATUS read as the core reset ends gives pslverr %b and %08h", seg_name, error,
                           data));
          $display("%s: STATUS read as the reset ends gives pslverr", seg_name);
        end
        expect_status_cleared({seg_name, " after the core reset"});
        expect_settings({seg_name, " settings after the core reset"});
        if (probe || pilot_first) begin
          apb_expect(ADDR_PILOT + 12'(8 * PROBE_ENTRY), PROBE_LOW, {seg_name, " entry after the write in the reset"});
          apb_expect(ADDR_PILOT + 12'(8 * PROBE_ENTRY + 4), PROBE_HIGH,
                     {seg_name, " entry after the write in the reset"});
        end
        apb_unlock();
      end
    join
    wait (during_done);
    need_clear = 1'b0;
  endtask

  // The settings write just ahead starts a copy with unchanged values, which the disable must not wait for.
  // In the reads run a STATUS read follows the write at once and meets the disable's clear with
  // counts that no read has returned. It returns them or 0.
  task automatic disable_ending();
    int written;
    while (cycle - seg_base <= end_cycle)
      @(posedge clk);
    apb_lock();
    write_setting(3, settings_now[3]);
    apb_write(ADDR_CTRL, 32'h0);
    written = apb_done_cycle;
    enabled = 1'b0;
    fork
      begin
        while (cycle < written + DISABLE_LIMIT)
          @(posedge clk);
        @(negedge clk);
        if (out_valid)
          fail($sformatf("%s: out_valid still high %0d cycles after the disable", seg_name, DISABLE_LIMIT));
      end
      if (test == "reads") begin
        logic [31:0] data;
        logic [31:0] unread = value_after(decision_count);
        tracked_read({seg_name, " STATUS read behind the disable"}, 1'b1, data);
        $display("%s: STATUS read behind the disable returns %08h, with %08h unread", seg_name, data, unread);
      end
    join
    apb_unlock();
    close_segment();
    wait_cycles(DISABLE_SETTLE);
    apb_lock();
    apb_expect(ADDR_STATUS, 32'h0, {seg_name, " STATUS after the disable"});
    apb_unlock();
    $display("%s: STATUS reads 0 after the disable", seg_name);
  endtask

  // In every second segment STATUS is the first access, which waits for the copy of the defaults.
  task automatic apb_reset_ending();
    int release_cycle;
    bit status_first = (seg_index % 2 == 1);
    if (test == "reads")
      fork
        read_across_reset(1'b1);
      join_none
    wait_drive_slot(end_cycle);
    if (test != "reads")
      apb_lock();
    presetn = 1'b0;
    hold_apb_reset();
    release_cycle = cycle;
    apb_defaults();
    if (test == "reads") begin
      wait (across_done);
      apb_lock();
    end
    fork
      begin
        logic [31:0] data;
        if (status_first) begin
          @(negedge pclk);
          apb_expect(ADDR_STATUS, 32'h0, "STATUS as the first read after the APB reset");
          apb_expect(ADDR_CTRL, 32'h0, "CTRL after the APB reset");
          apb_expect(ADDR_PILOT, store[0], "pilot word 0 after the APB reset");
          expect_settings("settings after the APB reset");
          apb_unlock();
          $display("%s: STATUS reads 0 as the first read after the APB reset", seg_name);
        end
        else begin
          // The copy of the defaults is still in flight when the pilot read starts, which waits for it.
          @(negedge pclk);
          apb_expect(ADDR_CTRL, 32'h0, "first reads after the APB reset");
          apb_read(ADDR_INFO, data);
          if ((data & INFO_RESERVED) != 0 || data[15:8] != 8'(LANES) || !data[1])
            fail($sformatf("INFO right after the APB reset reads %08h, with no copy in flight", data));
          apb_expect(ADDR_PILOT, store[0], "pilot word 0 read right after the APB reset");
          apb_expect(ADDR_STATUS, 32'h0, "STATUS right after the APB reset");
          expect_settings("first reads after the APB reset");
          apb_unlock();
        end
      end
      begin
        while (cycle < release_cycle + APB_RESET_LIMIT)
          @(posedge clk);
        @(negedge clk);
        if (out_valid)
          fail($sformatf("%s: out_valid still high %0d cycles after the APB reset", seg_name, APB_RESET_LIMIT));
        close_segment();
      end
    join
  endtask

  // SEGMENTS
  // core_reset_4 ends in the core reset after which core_reset_5 starts with nothing written.
  function automatic ending_t ending_of(int index, int count);
    case (test)
      "search":               return END_CORE_RESET;
      "core_reset":           return (index < 2 || index == 3) ? END_CORE_RESET : END_PLAIN;
      "enable":               return (index < count - 1) ? END_DISABLE : END_PLAIN;
      "apb_reset":            return (index < count - 1) ? END_APB_RESET : END_PLAIN;
      "reads":
        case (index)
          1:       return END_DISABLE;
          2:       return END_CORE_RESET;
          3:       return END_APB_RESET;
          default: return END_PLAIN;
        endcase
      default:                return END_PLAIN;
    endcase
  endfunction

  function automatic string ending_text(ending_t ending);
    case (ending)
      END_CORE_RESET: return "the core reset";
      END_DISABLE:    return "the disable";
      END_APB_RESET:  return "the APB reset";
      default:        return "the end of traffic";
    endcase
  endfunction

  task automatic play_segment(ending_t ending);
    int traffic_end;
    int last_expected = (seg_words > 0) ? expected_cycle(seg_words - 1) : 0;

    // A disable or an APB reset comes while words still arrive, so that out_valid has to fall
    // because of it. A core reset stops the traffic, because words taken after it would leave
    // unmodelled once the port opens again.
    end_cycle = seg_cycles;
    if (ending != END_PLAIN && seg_event != NO_EVENT && !settings_event)
      end_cycle = seg_event;
    else if (ending == END_DISABLE && seg_cycles > 4 * DISABLE_LEAD)
      end_cycle = seg_cycles - DISABLE_LEAD;
    else if (ending == END_APB_RESET && seg_cycles >= 2 * APB_RESET_LEAD)
      end_cycle = seg_cycles - APB_RESET_LEAD;
    tolerate_from = (ending == END_PLAIN) ? 32'h7FFF_FFFF : end_cycle;
    traffic_end   = (ending == END_CORE_RESET) ? end_cycle : driven_cycles;
    event_pending = settings_event;
    if (repeat_count > 1 && (ending != END_PLAIN || settings_event))
      fail($sformatf("%s: a repeated block needs a segment without events", seg_name));
    if (repeat_count > 1 && last_expected >= repeat_start)
      last_expected += (repeat_count - 1) * repeat_lines;

    next_word    = 0;
    last_file_cycle = 0;
    held_out     = '0;
    seen_words   = 0;
    first_seen   = -1;
    last_seen    = -1;
    missed_words = 0;
    pilot_done_in_traffic = 0;
    cpr_tb_probes::accesses_held = 0;
    arm_watchdog(seg_name, driven_cycles + last_expected + 40000);

    @(negedge clk);
    seg_base = cycle + 1;
    seg_open = 1'b1;
    start_tracking();
    fork
      drive_traffic(traffic_end);
      settings_event_thread();
      pilot_write_thread();
      status_thread();
      if (test == "reads")
        reads_thread(ending);
      if (test == "access" && repeat_count > 1)
        pilot_access_thread();
      // core_reset_4 ends in a core reset that no settings write comes near
      if (test == "core_reset" && seg_index < 3)
        parity_write_thread();
      if (test == "copy_sweep")
        copy_sweep_thread();
      case (ending)
        END_CORE_RESET: core_reset_ending();
        END_DISABLE:    disable_ending();
        END_APB_RESET:  apb_reset_ending();
        default: ;
      endcase
    join

    if (ending == END_PLAIN) begin
      while (cycle - seg_base < last_expected + DRAIN_CYCLES || cycle - seg_base < driven_cycles + DRAIN_CYCLES)
        @(posedge clk);
      @(negedge clk);
      close_segment();
      need_clear = 1'b1;
    end
    end_status_known = (ending == END_PLAIN) && tracking;
    if (end_status_known) begin
      end_status    = value_after(decision_count);
      end_read      = read_counts;
      end_events[0] = events_between(0, decision_count, 0);
      end_events[1] = events_between(0, decision_count, 1);
    end
    else if (tracking) begin
      $display("%s: %0d slips and %0d lock losses counted, %0d and %0d of them returned by reads before %s", seg_name,
               events_between(0, decision_count, 0), events_between(0, decision_count, 1), read_counts[0],
               read_counts[1], ending_text(ending));
    end
    tracking = 1'b0;
    $display("%s: %0d cycles, %0d words checked, %0d missing after %s at cycle %0d", seg_name, driven_cycles,
             seen_words, missed_words, ending_text(ending), end_cycle);
    if (test == "access" && repeat_count > 1) begin
      $display("%s: %0d of 512 pilot accesses during traffic, the last ending in cycle %0d", seg_name,
               pilot_done_in_traffic, pilot_last_cycle);
      if (pilot_done_in_traffic != 512)
        fail($sformatf("%s: only %0d of 512 pilot accesses end during traffic", seg_name, pilot_done_in_traffic));
      if (cpr_tb_probes::bound) begin
        $display("%s: %0d pilot accesses waited for a checker read", seg_name, cpr_tb_probes::accesses_held);
        if (cpr_tb_probes::accesses_held == 0)
          fail($sformatf("%s: no pilot access met a checker read", seg_name));
      end
      else begin
        $display("%s: pilot accesses held by checker reads not counted, no probes in this build", seg_name);
      end
    end
    if (test == "copy_sweep") begin
      $display("%s: %0d copies taken, %0d replaced a waiting copy, %0d taken in the cycle of a span boundary",
               seg_name, cpr_tb_probes::copies_taken, cpr_tb_probes::copies_replaced,
               cpr_tb_probes::copies_at_boundary);
      $display("%s: %0d copies taken in the cycle of a boundary at which an earlier copy took effect", seg_name,
               cpr_tb_probes::copies_behind_one);
      if (cpr_tb_probes::copies_replaced == 0 || cpr_tb_probes::copies_at_boundary == 0
          || cpr_tb_probes::copies_behind_one == 0)
        fail($sformatf("%s: the sweep missed a case of copy timing", seg_name));
    end
  endtask

  // RUN-SPECIFIC CHECKS
  task automatic report_throughput();
    real per_cycle;
    if (seen_words < 2)
      fail($sformatf("%s: %0d output words, no throughput", seg_name, seen_words));
    per_cycle = real'(SYMBOLS) * seen_words / (last_seen - first_seen + 1);
    if (SYMBOLS * seen_words % (last_seen - first_seen + 1) == 0)
      $display("FIGURE symbols_per_cycle %0d", SYMBOLS * seen_words / (last_seen - first_seen + 1));
    else
      $display("FIGURE symbols_per_cycle %.3f", per_cycle);
  endtask

  task automatic check_latency();
    int changed = -1;
    for (int s = 0; s < LATENCY_WORDS; s++)
      if (!in_lines[s][STREAM_BITS])
        fail($sformatf("%s: traffic is not at full rate", seg_name));
    for (int w = 1; w < LATENCY_WORDS && w < seen_words; w++)
      if (seen_log[w] != seen_log[0]) begin
        changed = w;
        break;
      end
    if (changed < 0)
      fail($sformatf("%s: no rotation change within %0d words", seg_name, LATENCY_WORDS));
    $display("%s: first output word rotated differently from word 0 is word %0d", seg_name, changed);
    if (changed > LATENCY_LIMIT)
      fail($sformatf("%s: loop latency of %0d words exceeds %0d", seg_name, changed, LATENCY_LIMIT));
  endtask

  // RUNS
  // copy_sweep drives the traffic of access_2, which has no misses, for fewer spans.
  task automatic run_segments();
    string names[$];
    find_segments((test == "copy_sweep") ? "access_2" : test, names);
    // The access run also plays the pilots segments, because sign-off runs twelve of the bench's
    // runs and pilots is not one of them.
    if (test == "access") begin
      string pilot_names[$];
      find_segments("pilots", pilot_names);
      names = {names, pilot_names};
    end
    for (int i = 0; i < names.size(); i++) begin
      seg_index = i;
      load_segment(names[i]);
      prepare_segment(ending_of(i, names.size()));
      play_segment(ending_of(i, names.size()));
      if (i == 0 && test == "full")
        report_throughput();
      if (i == 0 && test == "latency")
        check_latency();
    end
    if (test == "reads")
      check_reads_coverage();
  endtask

  // Subcarrier left disabled while traffic is offered and the registers are polled.
  task automatic run_idle();
    string       names[$];
    logic [31:0] data;
    logic        error;
    bit          traffic_done = 1'b0;
    find_segments(test, names);
    load_segment(names[0]);
    if (seg_words != 0)
      fail($sformatf("%s expects %0d output words from a disabled subcarrier", seg_name, seg_words));
    arm_watchdog("idle set-up", 60000);

    apb_lock();
    for (int r = 0; r < 4; r++)
      write_setting(r, cfg_words[r]);
    for (int k = 0; k < 128; k++)
      write_pilot(k, cfg_words[7 + 2*k], cfg_words[8 + 2*k]);

    // Unmapped addresses
    foreach (UNMAPPED[a]) begin
      logic [11:0] address = UNMAPPED[a];
      apb_access(1'b0, address, 32'h0, data, error);
      if (error !== 1'b1 || data !== 32'h0)
        fail($sformatf("read of unmapped %03h gives pslverr %b and %08h", address, error, data));
      apb_access(1'b1, address, 32'hFFFF_FFFF, data, error);
      if (error !== 1'b1)
        fail($sformatf("write to unmapped %03h ends without pslverr", address));
    end

    // Reserved bits
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
    apb_expect(ADDR_CTRL, 32'h0, "CTRL with only reserved bits written");
    for (int r = 0; r < 4; r++) begin
      apb_write(SETTING_ADDR[r], 32'hFFFF_FFFF);
      apb_expect(SETTING_ADDR[r], SETTING_MASK[r], "setting written with ones");
      write_setting(r, cfg_words[r]);
    end
    expect_settings("idle settings");

    // Writes outside the settings start no copy
    wait_info(3'b000, "idle before the other writes");
    apb_write(ADDR_CTRL, 32'h0);
    expect_info(3'b000, "INFO right after a CTRL write");
    apb_write(ADDR_PILOT + 12'(8 * 126), cfg_words[7 + 252]);
    expect_info(3'b000, "INFO right after a pilot low word write");

    // A high word without a new low word takes the last staged low word.
    apb_write(ADDR_PILOT + 12'(8 * 127), 32'h01FF_02FE);
    apb_write(ADDR_PILOT + 12'(8 * 126 + 4), ~cfg_words[8 + 252]);
    apb_expect(ADDR_PILOT + 12'(8 * 126), 32'h01FF_02FE, "pilot entry 126 after a lone high word");
    apb_expect(ADDR_PILOT + 12'(8 * 126 + 4), ~cfg_words[8 + 252], "pilot entry 126 after a lone high word");
    write_pilot(126, cfg_words[7 + 252], cfg_words[8 + 252]);
    apb_unlock();

    arm_watchdog("idle traffic", seg_cycles + 40000);
    @(negedge clk);
    seg_base = cycle + 1;
    fork
      begin
        drive_traffic(seg_cycles);
        traffic_done = 1'b1;
      end
      begin
        int word = 0;
        apb_lock();
        wait_info(3'b000, "idle");
        while (!traffic_done) begin
          apb_expect(ADDR_CTRL, 32'h0, "idle");
          expect_settings("idle");
          apb_expect(ADDR_STATUS, 32'h0, "idle STATUS");
          for (int n = 0; n < 8; n++) begin
            apb_expect(ADDR_PILOT + 12'(4 * word), cfg_words[7 + word], "idle pilot store");
            word = (word + 1) % 256;
          end
        end
        expect_info(3'b000, "idle");
        apb_unlock();
      end
    join
    $display("%s: %0d cycles offered to a disabled subcarrier, no output", seg_name, seg_cycles);
  endtask

  // Defaults after both resets: nothing unknown, and words offered to the disabled subcarrier
  // do not leave.
  task automatic run_both_resets();
    string       names[$];
    logic [31:0] data;
    logic        error;
    find_segments(test, names);
    load_segment(names[0]);
    if (seg_words != 0)
      fail($sformatf("%s expects %0d output words from a disabled subcarrier", seg_name, seg_words));
    arm_watchdog("both resets", seg_cycles + 40000);

    // STATUS in the first pclk cycle ends with pslverr while the core reset is still seen, and
    // otherwise waits for the copy of the defaults.
    apb_lock();
    apb_access(1'b0, ADDR_STATUS, 32'h0, data, error);
    if (data !== 32'h0)
      fail($sformatf("STATUS read as both resets end gives %08h", data));
    if (error)
      $display("%s: STATUS read as both resets end gives pslverr", seg_name);
    else
      $display("%s: STATUS read as both resets end reads 0", seg_name);
    apb_expect(ADDR_CTRL, 32'h0, "after both resets");
    expect_settings("after both resets");
    apb_read(ADDR_INFO, data);
    if ((data & INFO_RESERVED) != 0 || data[15:8] != 8'(LANES) || data[0] || data[2])
      fail($sformatf("after both resets INFO reads %08h", data));
    apb_expect(ADDR_STATUS, 32'h0, "after both resets");
    wait_info(3'b000, "after both resets");
    apb_unlock();

    @(negedge clk);
    seg_base = cycle + 1;
    drive_traffic(seg_cycles);
    wait_cycles(200);
    $display("%s: defaults read back, %0d cycles offered, no output and nothing unknown", seg_name, seg_cycles);
  endtask

  // RESET SWEEPS
  // A reset is asserted in each clk cycle of a window that starts with the setup phase of an access.
  // The subcarrier stays disabled, so no checker read delays the access.
  localparam int SWEEP_ENTRY = 120;
  localparam int OTHER_ENTRY = 121;

  // A transfer in progress when presetn falls is dropped, as the master's own reset would drop it.
  task automatic sweep_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, output bit dropped);
    int   waited = 0;
    logic ready;
    dropped   = 1'b0;
    error     = 1'b0;
    read_data = '0;
    if ($realtime != pclk_fall_time)
      @(negedge pclk);
    paddr   = address;
    pwrite  = write;
    pwdata  = write ? data : 32'h0;
    psel    = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    dropped = !presetn;
    penable = !dropped;
    while (!dropped) begin
      #(APB_SAMPLE_NS);
      ready     = pready;
      read_data = prdata;
      error     = pslverr;
      @(posedge pclk);
      if (ready)
        break;
      dropped = !presetn;
      waited++;
      if (waited > APB_WAIT_LIMIT)
        fail($sformatf("pready low for %0d pclk cycles in an access to %03h", waited, address));
      if (!dropped)
        @(negedge pclk);
    end
    if (!dropped)
      @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  task automatic reset_across(input bit apb_side, input bit write, input logic [11:0] address,
                              input logic [31:0] data, input int delay, output logic [31:0] read_data,
                              output logic error, output bit dropped);
    bit done = 1'b0;
    fork
      begin
        sweep_access(write, address, data, read_data, error, dropped);
        done = 1'b1;
      end
      begin
        wait (psel);
        repeat (delay)
          @(posedge clk);
        if (apb_side) begin
          presetn = 1'b0;
          hold_apb_reset();
        end
        else begin
          rst_n = 1'b0;
          wait_core_reset_minimum();
          wait (done);
          release_core_reset();
        end
      end
    join
    wait_info(3'b000, "after a reset across an access");
  endtask

  task automatic read_entry(int entry, output logic [63:0] value);
    apb_read(ADDR_PILOT + 12'(8 * entry), value[31:0]);
    apb_read(ADDR_PILOT + 12'(8 * entry + 4), value[63:32]);
  endtask

  task automatic run_reset_sweep();
    logic [63:0] known;
    logic [63:0] other;
    logic [63:0] fresh;
    logic [63:0] seen;
    logic [31:0] data;
    logic        error;
    bit          dropped;
    int          write_kept = 0;
    int          write_lost = 0;
    int          write_kept_error = 0;
    int          read_served = 0;
    int          read_error = 0;
    int          status_served = 0;
    int          status_error = 0;
    int          apb_write_done = 0;
    int          apb_write_lost = 0;
    int          apb_read_dropped = 0;
    arm_watchdog("reset sweep", 200000);

    apb_lock();
    known = 64'h1122_3344_5566_7788;
    other = 64'h0A0B_0C0D_0E0F_0102;
    apb_write(ADDR_PILOT + 12'(8 * SWEEP_ENTRY), known[31:0]);
    apb_write(ADDR_PILOT + 12'(8 * SWEEP_ENTRY + 4), known[63:32]);
    apb_write(ADDR_PILOT + 12'(8 * OTHER_ENTRY), other[31:0]);
    apb_write(ADDR_PILOT + 12'(8 * OTHER_ENTRY + 4), other[63:32]);

    // Low word during a core reset: it only loads the staging register, so it ends without pslverr
    // and the next high-word write takes it. The high word itself ends with pslverr.
    rst_n = 1'b0;
    wait_info(3'b011, "in the core reset");
    apb_access(1'b1, ADDR_PILOT + 12'(8 * SWEEP_ENTRY), 32'hC0DE_0001, data, error);
    if (error !== 1'b0)
      fail("low pilot word written during the core reset ends with pslverr");
    apb_access(1'b1, ADDR_PILOT + 12'(8 * SWEEP_ENTRY + 4), 32'hC0DE_0002, data, error);
    if (error !== 1'b1)
      fail("high pilot word written during the core reset ends without pslverr");
    release_core_reset();
    wait_info(3'b000, "after the core reset");
    read_entry(SWEEP_ENTRY, seen);
    if (seen !== known)
      fail($sformatf("entry %0d reads %h after writes in the core reset, expected %h", SWEEP_ENTRY, seen, known));
    apb_write(ADDR_PILOT + 12'(8 * SWEEP_ENTRY + 4), known[63:32]);
    read_entry(SWEEP_ENTRY, seen);
    if (seen !== {known[63:32], 32'hC0DE_0001})
      fail($sformatf("entry %0d reads %h, the low word staged in the core reset is lost", SWEEP_ENTRY, seen));
    known = seen;

    // CORE RESET ACROSS A HIGH-WORD WRITE
    // The write takes effect whole or not at all. Without pslverr it must have taken effect.
    for (int delay = 0; delay < SWEEP_CYCLES; delay++) begin
      fresh = {32'h5A00_0000 | 32'(delay), 32'hA500_0000 | 32'(delay)};
      apb_write(ADDR_PILOT + 12'(8 * SWEEP_ENTRY), fresh[31:0]);
      reset_across(1'b0, 1'b1, ADDR_PILOT + 12'(8 * SWEEP_ENTRY + 4), fresh[63:32], delay, data, error, dropped);
      read_entry(SWEEP_ENTRY, seen);
      if (seen !== fresh && (!error || seen !== known))
        fail($sformatf("core reset %0d cycles into a pilot write: pslverr %b, entry %h, before %h, written %h",
                       delay, error, seen, known, fresh));
      if (!error)
        write_kept++;
      else if (seen === fresh)
        write_kept_error++;
      else
        write_lost++;
      known = seen;
    end

    // CORE RESET ACROSS READS
    for (int delay = 0; delay < SWEEP_CYCLES; delay++) begin
      reset_across(1'b0, 1'b0, ADDR_PILOT + 12'(8 * SWEEP_ENTRY + 4), 32'h0, delay, data, error, dropped);
      if (data !== (error ? 32'h0 : known[63:32]))
        fail($sformatf("core reset %0d cycles into a pilot read: pslverr %b, data %08h", delay, error, data));
      if (error)
        read_error++;
      else
        read_served++;
      reset_across(1'b0, 1'b0, ADDR_STATUS, 32'h0, delay, data, error, dropped);
      if (data !== 32'h0)
        fail($sformatf("core reset %0d cycles into a STATUS read: pslverr %b, data %08h", delay, error, data));
      if (error)
        status_error++;
      else
        status_served++;
    end

    // APB RESET ACROSS ACCESSES
    // The core finishes a request that it has taken, even when the master has dropped the transfer.
    // A write still waiting behind a settings copy is lost with the copy. The first accesses after
    // the reset get their own results.
    for (int delay = 0; delay < SWEEP_CYCLES; delay++) begin
      for (int behind_copy = 0; behind_copy < 2; behind_copy++) begin
        fresh = {32'h6900_0000 | 32'(2 * delay + behind_copy), 32'h9600_0000 | 32'(2 * delay + behind_copy)};
        apb_write(ADDR_PILOT + 12'(8 * SWEEP_ENTRY), fresh[31:0]);
        if (behind_copy)
          apb_write(SETTING_ADDR[0], 32'h0000_0A03);
        reset_across(1'b1, 1'b1, ADDR_PILOT + 12'(8 * SWEEP_ENTRY + 4), fresh[63:32], delay, data, error, dropped);
        apb_expect(ADDR_CTRL, 32'h0, "after an APB reset across a pilot write");
        apb_expect(SETTING_ADDR[0], SETTING_RESET[0], "LOOP_GAIN after an APB reset across its copy");
        read_entry(SWEEP_ENTRY, seen);
        if (seen !== fresh && (!dropped || seen !== known))
          fail($sformatf("APB reset %0d cycles into a pilot write: dropped %b, entry %h, before %h, written %h",
                         delay, dropped, seen, known, fresh));
        if (dropped && seen === fresh)
          apb_write_done++;
        if (seen !== fresh)
          apb_write_lost++;
        known = seen;
      end

      reset_across(1'b1, 1'b0, ADDR_PILOT + 12'(8 * SWEEP_ENTRY), 32'h0, delay, data, error, dropped);
      if (dropped)
        apb_read_dropped++;
      apb_expect(ADDR_PILOT + 12'(8 * OTHER_ENTRY + 4), other[63:32],
                 "first read after an APB reset across a read");
    end

    // The APB reset clears the staging register.
    apb_write(ADDR_PILOT + 12'(8 * SWEEP_ENTRY + 4), known[63:32]);
    apb_expect(ADDR_PILOT + 12'(8 * SWEEP_ENTRY), 32'h0, "low word staged before the APB reset");
    apb_unlock();

    $display("core reset across a pilot write: %0d acknowledged, %0d taken effect with pslverr, %0d lost",
             write_kept, write_kept_error, write_lost);
    $display("core reset across a pilot read: %0d served, %0d pslverr; across a STATUS read: %0d served, %0d pslverr",
             read_served, read_error, status_served, status_error);
    $display("APB reset across a pilot write: %0d dropped and taken effect, %0d lost; %0d reads dropped",
             apb_write_done, apb_write_lost, apb_read_dropped);
    if (write_kept == 0 || write_kept_error == 0 || write_lost == 0 || read_served == 0 || read_error == 0
        || status_served == 0 || status_error == 0 || apb_write_done == 0 || apb_write_lost == 0
        || apb_read_dropped == 0)
      fail("the sweep missed an outcome");
  endtask

  // MAIN
  initial begin
    int  seed;
    real clk_offset_ns;
    real pclk_offset_ns;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (period_ns <= 0.0)
      fail($sformatf("clk period of %f ns", period_ns));
    clk_offset_ns  = $urandom_range(int'(period_ns * 1000.0) - 1) / 1000.0;
    pclk_offset_ns = $urandom_range(4999) / 1000.0;
    $display("%s: clk %.4f ns from %.3f ns, pclk %.1f ns from %.3f ns", test, period_ns, clk_offset_ns,
             PCLK_PERIOD_NS, pclk_offset_ns);
    fork
      run_clk(clk_offset_ns);
      run_pclk(pclk_offset_ns);
    join_none

    initial_reset();
    case (test)
      "full", "half", "enable", "core_reset", "apb_reset", "access", "search", "slips", "table", "latency",
      "copy_sweep", "reads", "pilots":
        run_segments();
      "idle":        run_idle();
      "both_resets": run_both_resets();
      "reset_sweep": run_reset_sweep();
      default:       fail($sformatf("unknown run '%s'", test));
    endcase

    $display("BENCH PASS");
    $finish;
  end

endmodule
