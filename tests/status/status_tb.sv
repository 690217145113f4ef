// Top-level testbench of STATUS reads over APB around the pilot checker's span decisions.
`timescale 1ps / 1ps

module status_tb;
  import cpr_pkg::*;

  localparam int CLK_HIGH     = 370;
  localparam int CLK_LOW      = 371;
  localparam int PCLK_HALF    = 2500;
  localparam int SYMBOLS      = STREAM_BITS / SYMBOL_BITS;
  localparam int UNIT         = 16;            // codes of a lattice unit at inv_scale 64
  localparam int RADIUS_SQ    = 32;
  localparam int WAIT_LIMIT   = 400;           // pclk cycles with pready low
  localparam int READ_CYCLES  = 60;            // clk cycles that a STATUS read takes, with margin
  localparam int SETTLE       = 300;           // clk cycles after the traffic before the last reads
  localparam int SWEEP        = 5;             // request cycles tried around each decision
  localparam int FIRST_TARGET = 1;             // decision 0 measures the latency

  localparam logic [11:0] CTRL      = 12'h000;
  localparam logic [11:0] STATUS    = 12'h004;
  localparam logic [11:0] INFO      = 12'h008;
  localparam logic [11:0] LOOP_GAIN = 12'h010;
  localparam logic [11:0] LOOP_FREQ = 12'h014;
  localparam logic [11:0] SLICER    = 12'h018;
  localparam logic [11:0] CHECKER   = 12'h01C;
  localparam logic [11:0] PILOT     = 12'h400;

  typedef enum int {SEARCH, ARMED, TEST, LOCKED} state_t;
  typedef enum int {GOOD, BAD, FIND, NO_FIND} span_kind_t;

  // A span of the stream: the quarter turn of its symbols and which pilot halves it carries intact
  // (bit 2w for the pilot of symbol 0 in span word w, bit 2w + 1 for symbol 1).
  typedef struct packed {
    logic [1:0]                       turn;
    logic [2*(LAST_PILOT_WORD+1)-1:0] intact;
  } span_t;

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
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_data  (in_data),
    .out_valid(out_valid),
    .out_data (out_data),
    .pclk     (pclk),
    .presetn  (presetn),
    .paddr    (paddr),
    .psel     (psel),
    .penable  (penable),
    .pwrite   (pwrite),
    .pwdata   (pwdata),
    .prdata   (prdata),
    .pready   (pready),
    .pslverr  (pslverr),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // RUN SETTINGS
  int unsigned seed = 1;
  int          spans = 300;
  int          gap_percent;
  bit          avoid = 1'b0;        // reads kept away from the decisions, for the coverage check
  bit          no_other = 1'b0;     // no other access between STATUS reads, for the coverage check
  int          first_delay = 0;     // first delay of the reset rounds, for the coverage check
  int          spacing;
  int          threshold;
  int          miss_limit;
  int          pilot_words;

  int errors = 0;
  int reads = 0;
  int cycle = 0;                    // clk rising edges so far

  function automatic void fail(input string why);
    errors++;
    if (errors <= 20) begin
      $display("FAIL  cycle %0d: %s", cycle, why);
    end
  endfunction

  // CLOCKS
  // Both clocks start at phases drawn from the seed.
  function automatic int phase_of(input int period, input int salt);
    int unsigned value = 1;
    void'($value$plusargs("seed=%d", value));
    return int'((value * 32'd2654435761 + 32'(salt)) % 32'(period));
  endfunction

  initial begin
    #(phase_of(CLK_HIGH + CLK_LOW, 17));
    forever begin
      clk = 1'b1;
      #(CLK_HIGH);
      clk = 1'b0;
      #(CLK_LOW);
    end
  end

  initial begin
    #(phase_of(2 * PCLK_HALF, 5));
    forever begin
      #(PCLK_HALF) pclk = ~pclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // LATTICE POINTS
  // A point holds four 8-bit coordinates in lattice units, XI in bits 31..24, as a pilot entry does.
  logic [31:0] codebook [$];
  logic [31:0] pilot_points [$];
  logic [31:0] pilot_low [LAST_PILOT_WORD+1];
  logic [31:0] pilot_high [LAST_PILOT_WORD+1];

  function automatic int coordinate(input logic [31:0] point, input int k);
    logic signed [7:0] value;
    value = point[31-8*k -: 8];
    return int'(value);
  endfunction

  function automatic logic [31:0] make_point(input int a, input int b, input int c, input int d);
    return {8'(a), 8'(b), 8'(c), 8'(d)};
  endfunction

  // j^t on each polarization, with j (I, Q) = (-Q, I)
  function automatic logic [31:0] turned(input logic [31:0] point, input int t);
    logic [31:0] result;
    result = point;
    for (int k = 0; k < t % 4; k++) begin
      result = make_point(-coordinate(result, 1), coordinate(result, 0), -coordinate(result, 3),
                          coordinate(result, 2));
    end
    return result;
  endfunction

  function automatic bit in_orbit(input logic [31:0] point, input logic [31:0] of_point);
    for (int t = 0; t < 4; t++) begin
      if (turned(of_point, t) == point) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] codes(input logic [31:0] point);
    return make_point(UNIT * coordinate(point, 0), UNIT * coordinate(point, 1), UNIT * coordinate(point, 2),
                      UNIT * coordinate(point, 3));
  endfunction

  task automatic make_codebook();
    int norm;
    for (int a = -5; a <= 5; a++) begin
      for (int b = -5; b <= 5; b++) begin
        for (int c = -5; c <= 5; c++) begin
          for (int d = -5; d <= 5; d++) begin
            norm = a * a + b * b + c * c + d * d;
            if (((a + b + c + d) % 2 == 0) && norm <= RADIUS_SQ) begin
              codebook.push_back(make_point(a, b, c, d));
              if (norm >= 4) begin
                pilot_points.push_back(make_point(a, b, c, d));
              end
            end
          end
        end
      end
    end
  endtask

  // A codebook point outside the orbits of the given points
  function automatic logic [31:0] other_point(input logic [31:0] avoid_1, input logic [31:0] avoid_2);
    logic [31:0] point;
    do begin
      point = codebook[$urandom_range(codebook.size() - 1)];
    end while (in_orbit(point, avoid_1) || in_orbit(point, avoid_2));
    return point;
  endfunction

  function automatic bit is_pilot_word(input int word);
    return word <= LAST_PILOT_WORD && (spacing <= 1 || word % spacing == 0);
  endfunction

  // Only span word 0 may ever match entry 0, so that the search always finds the same origin.
  task automatic make_pilots();
    pilot_low[0] = pilot_points[$urandom_range(pilot_points.size() - 1)];
    pilot_high[0] = pilot_points[$urandom_range(pilot_points.size() - 1)];
    for (int word = 1; word <= LAST_PILOT_WORD; word++) begin
      do begin
        pilot_low[word] = pilot_points[$urandom_range(pilot_points.size() - 1)];
      end while (in_orbit(pilot_low[word], pilot_low[0]));
      pilot_high[word] = pilot_points[$urandom_range(pilot_points.size() - 1)];
    end
  endtask

  // SPAN PLAN AND EXPECTED STATUS
  // The plan is drawn span by span against the checker's rules of search, lock, slips and lock
  // losses, which give the STATUS value after every span decision. expected[k] is the value after k
  // decisions, expected[0] the cleared one, with the counts since the clear. A read clears both
  // counts, so it returns the other fields of expected[k] with the slips and losses of the
  // decisions after those that the read before it had seen (step_slips, step_losses).
  span_t       plan [$];
  logic [31:0] expected [$];
  int          step_slips [$];
  int          step_losses [$];
  int          decision_span [$];
  int          planned_slips = 0;
  int          planned_losses = 0;

  function automatic logic [31:0] status_word(input bit is_locked, input int turn, input int best,
                                              input int slips, input int losses);
    return {8'(losses), 8'(slips), 8'(best), 5'd0, 2'(turn), is_locked};
  endfunction

  function automatic span_t make_span(input span_kind_t kind, input int turn);
    span_t span;
    int    halves [$];
    int    count;
    span.turn = 2'(turn);
    span.intact = '0;
    for (int word = 0; word <= LAST_PILOT_WORD; word++) begin
      if (is_pilot_word(word)) begin
        halves.push_back(2 * word);
        halves.push_back(2 * word + 1);
      end
    end
    halves.shuffle();
    case (kind)
      GOOD: count = int'($urandom_range(threshold, 2 * pilot_words));
      BAD: count = int'($urandom_range(0, threshold - 1));
      default: count = int'($urandom_range(0, 2 * pilot_words));
    endcase
    for (int k = 0; k < count; k++) begin
      span.intact[halves[k]] = 1'b1;
    end
    if (kind == FIND) begin
      span.intact[1:0] = 2'b11;
    end else if (kind == NO_FIND) begin
      span.intact[$urandom_range(1)] = 1'b0;
    end
    return span;
  endfunction

  task automatic make_plan();
    state_t state = SEARCH;
    int     pending = 0;
    int     best = 0;
    int     slips = 0;
    int     losses = 0;
    int     misses = 0;
    int     count;
    int     best_turn;
    int     turn;
    span_t  span;

    expected.push_back(32'h0);
    for (int n = 0; n < spans; n++) begin
      turn = int'($urandom_range(3));
      case (state)
        SEARCH: span = make_span(($urandom_range(3) != 0) ? FIND : NO_FIND, turn);
        ARMED: span = make_span(($urandom_range(3) != 0) ? GOOD : BAD, turn);
        default: begin
          // A miss is mostly followed by further misses, so that lock losses occur at every limit.
          case ((misses > 0 && $urandom_range(9) < 7) ? 19 : $urandom_range(19))
            0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11: begin
              turn = (pending + int'($urandom_range(1, 3))) % 4;
              span = make_span(GOOD, turn);
            end
            12, 13, 14: span = make_span(GOOD, pending);
            default: span = make_span(BAD, turn);
          endcase
        end
      endcase
      plan.push_back(span);

      // Word 0: the search takes it as the origin, or the armed checker starts a counted span
      if (state == SEARCH && span.intact[1:0] == 2'b11) begin
        state = ARMED;
        continue;
      end
      if (state == ARMED) begin
        state = TEST;
      end
      if (state == SEARCH) begin
        continue;
      end

      // Word 111: the span decision
      count = 0;
      for (int half = 0; half < 2 * (LAST_PILOT_WORD + 1); half++) begin
        count += int'(span.intact[half] && is_pilot_word(half / 2));
      end
      best_turn = (count > 0) ? int'(span.turn) : 0;
      best = count;
      step_slips.push_back(0);
      step_losses.push_back(0);
      if (count >= threshold) begin
        if (state == LOCKED && best_turn != pending) begin
          slips = (slips < 255) ? slips + 1 : slips;
          planned_slips++;
          step_slips[$] = 1;
        end
        state = LOCKED;
        pending = best_turn;
        misses = 0;
      end else if (state == TEST) begin
        state = SEARCH;
      end else begin
        misses = (misses < 15) ? misses + 1 : misses;
        if (miss_limit != 0 && misses >= miss_limit) begin
          state = SEARCH;
          losses = (losses < 255) ? losses + 1 : losses;
          planned_losses++;
          step_losses[$] = 1;
        end
      end
      expected.push_back(status_word(state == LOCKED, pending, best, slips, losses));
      decision_span.push_back(n);
    end
  endtask

  // STREAM
  // Every symbol is a codebook point at phase 0, so every lane's error is 0 and the loop stays at
  // phase 0. Symbols 0 and 1 carry the pilots of pilot words, turned by j^-t for a span with turn t,
  // which the checker matches under turn t.
  bit valid_schedule [$];
  int word_111_line [$];            // traffic line of span word 111 of each span
  int traffic_start = -1;           // cycle of traffic line 0
  bit traffic_done = 1'b0;

  task automatic make_schedule();
    int gap;
    for (int n = 0; n < spans; n++) begin
      for (int word = 0; word < SPAN_WORDS; word++) begin
        if (int'($urandom_range(99)) < gap_percent) begin
          gap = int'($urandom_range(1, 3));
          repeat (gap) valid_schedule.push_back(1'b0);
        end
        if (word == LAST_PILOT_WORD) begin
          word_111_line.push_back(valid_schedule.size());
        end
        valid_schedule.push_back(1'b1);
      end
    end
  endtask

  function automatic logic [STREAM_BITS-1:0] make_word(input int n, input int word);
    logic [STREAM_BITS-1:0] data;
    span_t                  span;
    int                     back;
    span = plan[n];
    back = (4 - int'(span.turn)) % 4;
    for (int s = 2; s < SYMBOLS; s++) begin
      data[32*s +: 32] = codes(codebook[$urandom_range(codebook.size() - 1)]);
    end
    if (is_pilot_word(word)) begin
      data[31:0] = codes(span.intact[2*word] ? turned(pilot_low[word], back)
                                             : other_point(pilot_low[word], pilot_low[0]));
      data[63:32] = codes(span.intact[2*word+1] ? turned(pilot_high[word], back)
                                                : other_point(pilot_high[word], pilot_high[word]));
    end else begin
      data[31:0] = codes(other_point(pilot_low[0], pilot_low[0]));
      data[63:32] = codes(codebook[$urandom_range(codebook.size() - 1)]);
    end
    return data;
  endfunction

  task automatic drive_traffic();
    int n = 0;
    int word = 0;
    @(negedge clk);
    traffic_start = cycle;
    foreach (valid_schedule[line]) begin
      if (line > 0) begin
        @(negedge clk);
      end
      if (valid_schedule[line]) begin
        in_valid = 1'b1;
        in_data = make_word(n, word);
        word++;
        if (word == SPAN_WORDS) begin
          word = 0;
          n++;
        end
      end else begin
        in_valid = 1'b0;
        for (int w = 0; w < STREAM_BITS / 32; w++) begin
          in_data[32*w +: 32] = $urandom;
        end
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_data = '0;
    traffic_done = 1'b1;
  endtask

  // PROBES
  // The checker's decision cycle (count_last) and the cycle in which a STATUS request reaches it
  // (access_start) are taken from the RTL. A request that reaches the checker after k decisions, one
  // in the same cycle included, must read expected[k].
  int          decision_cycles [$];
  int          decision_latency = -1;
  int          status_starts = 0;
  int          core_start;
  int          core_decisions;
  int          status_samples = 0;          // reads that sampled the counts, and the edge of the last
  int          sample_cycle = 0;
  int          sampled_decisions = 0;       // decisions seen by the last read that sampled
  bit          main_phase = 1'b1;           // the planned traffic, before the reset rounds

  function automatic logic [31:0] checker_status();
    return {dut.u_checker.loss_count, dut.u_checker.slip_count, dut.u_checker.best_count, 5'd0,
            dut.u_checker.pending_turn, dut.u_checker.locked};
  endfunction

  function automatic int pending_counts(input int first, input int last, input bit losses);
    int total = 0;
    for (int j = first; j < last; j++) begin
      total += losses ? step_losses[j] : step_slips[j];
    end
    return (total > 255) ? 255 : total;
  endfunction

  always @(negedge clk) begin
    int k;
    int line;
    logic [31:0] held;

    // The checker's own fields three cycles after each decision, with the counts of the decisions
    // that no read has sampled at an earlier edge
    k = decision_cycles.size();
    held = {8'(pending_counts(sampled_decisions, k, 1'b1)), 8'(pending_counts(sampled_decisions, k, 1'b0)), 16'h0};
    if (main_phase && k > 0 && k < expected.size() && cycle == decision_cycles[k-1] + 3
        && checker_status() !== (held | expected[k][15:0])) begin
      fail($sformatf("checker holds %08h after decision %0d, expected %08h", checker_status(), k,
                     held | expected[k][15:0]));
    end

    if (dut.u_checker.access_done === 1'b1 && dut.u_checker.access_status === 1'b1) begin
      status_samples++;
      sample_cycle = cycle + 1;
      sampled_decisions = decision_cycles.size();
    end
    if (main_phase && dut.u_checker.count_last === 1'b1) begin
      k = decision_cycles.size();
      decision_cycles.push_back(cycle);
      if (k >= decision_span.size()) begin
        fail($sformatf("decision %0d, the plan has %0d", k + 1, decision_span.size()));
      end else begin
        line = word_111_line[decision_span[k]];
        if (decision_latency < 0) begin
          decision_latency = cycle - traffic_start - line;
          $display("decision 1 comes %0d cycles after span word 111 was offered", decision_latency);
        end
        if (cycle - traffic_start - line != decision_latency) begin
          fail($sformatf("decision %0d comes %0d cycles after span word 111 of span %0d, the first came after %0d",
                         k + 1, cycle - traffic_start - line, decision_span[k], decision_latency));
        end
      end
    end
    if (dut.u_checker.access_start === 1'b1 && dut.u_checker.access_status === 1'b1) begin
      status_starts++;
      core_start = cycle;
      core_decisions = decision_cycles.size();
    end

  end

  // APB
  int launch_cycle;

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error);
    int waited = 0;
    @(negedge pclk);
    launch_cycle = cycle;
    paddr = address;
    pwrite = write;
    pwdata = write ? data : 32'h0;
    psel = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    while (pready !== 1'b1 && waited <= WAIT_LIMIT) begin
      if (pready !== 1'b0) begin
        fail($sformatf("pready %b in an access to %03h", pready, address));
      end
      waited++;
      @(negedge pclk);
    end
    if (waited > WAIT_LIMIT) begin
      fail($sformatf("pready low for %0d pclk cycles in an access to %03h", waited, address));
    end
    read_data = prdata;
    error = pslverr;
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    apb(1'b1, address, data, unused, error);
    if (error !== 1'b0) begin
      fail($sformatf("pslverr on a write of %08h to %03h", data, address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("pslverr on a read of %03h", address));
    end
  endtask

  task automatic pclk_idle(input int count);
    repeat (count) @(negedge pclk);
  endtask

  // STATUS READS
  int start_latency = 7;            // clk cycles from the setup phase to the request at the core
  int latency_sum = 0;
  int met = 0;                      // reads that reached the core in a decision cycle
  int met_count_change = 0;
  int met_slip = 0;
  int met_loss = 0;
  int near [-4:4];                  // reads by request cycle less the nearest decision cycle
  int seen_decisions = 0;           // decisions seen by the last STATUS read
  int returned_slips = 0;           // counts that the reads returned
  int returned_losses = 0;
  int other_unread = 0;             // other accesses while counts were unread

  task automatic status_read();
    logic [31:0] value;
    logic [31:0] want;
    int          starts_before;
    int          offset;
    int          k;
    starts_before = status_starts;
    apb_read(STATUS, value);
    reads++;
    if ($isunknown(value)) begin
      fail($sformatf("STATUS reads %h", value));
      return;
    end
    if (status_starts != starts_before + 1) begin
      fail($sformatf("a STATUS read reached the core %0d times", status_starts - starts_before));
      return;
    end
    latency_sum += core_start - launch_cycle;
    start_latency = (latency_sum + reads / 2) / reads;

    k = core_decisions;
    if (k >= expected.size()) begin
      fail($sformatf("STATUS read after %0d decisions, the plan has %0d", k, expected.size() - 1));
      return;
    end
    want = {8'(pending_counts(seen_decisions, k, 1'b1)), 8'(pending_counts(seen_decisions, k, 1'b0)),
            expected[k][15:0]};

    offset = 1000;
    if (k > 0) begin
      offset = core_start - decision_cycles[k-1];
    end
    if (k < decision_cycles.size() && decision_cycles[k] - core_start < (offset < 0 ? -offset : offset)) begin
      offset = core_start - decision_cycles[k];
    end
    if (offset >= -4 && offset <= 4) begin
      near[offset]++;
    end
    if (offset == 0) begin
      met++;
      if (step_slips[k-1] != 0 || step_losses[k-1] != 0) begin
        met_count_change++;
        met_slip += step_slips[k-1];
        met_loss += step_losses[k-1];
      end
    end

    if (value !== want) begin
      if (k > 0 && offset >= -4 && offset <= 4 && value == {8'(pending_counts(seen_decisions, k - 1, 1'b1)),
                                                               8'(pending_counts(seen_decisions, k - 1, 1'b0)), want[15:0]}) begin
        fail($sformatf("STATUS reads %08h, a mix of before and after decision %0d (%08h), request %0d cycles after it",
                       value, k, want, offset));
      end else begin
        fail($sformatf("STATUS reads %08h after %0d decisions, %0d of them read before, expected %08h, request %0d cycles from the nearest decision",
                       value, k, seen_decisions, want, offset));
      end
    end
    seen_decisions = (k > seen_decisions) ? k : seen_decisions;
    returned_slips += int'(value[23:16]);
    returned_losses += int'(value[31:24]);
  endtask

  // Reads and a write that do not reach the counts: INFO, CTRL, a pilot word and a STATUS write. The
  // next STATUS read must still return the counts that were unread.
  task automatic other_access();
    logic [31:0] value;
    logic        error;
    int          word;
    other_unread += int'(dut.u_checker.slip_count != 0 || dut.u_checker.loss_count != 0);
    case ($urandom_range(3))
      0: apb_read(INFO, value);
      1: begin
        apb_read(CTRL, value);
        if (value !== 32'h1) begin
          fail($sformatf("CTRL reads %08h", value));
        end
      end
      2: begin
        do begin
          word = int'($urandom_range(LAST_PILOT_WORD));
        end while (!is_pilot_word(word));
        apb_read(PILOT + 12'(8 * word + 4), value);
        if (value !== pilot_high[word]) begin
          fail($sformatf("pilot word %0d reads %08h, expected %08h", 2 * word + 1, value, pilot_high[word]));
        end
      end
      default: begin
        apb(1'b1, STATUS, $urandom, value, error);
        if (error !== 1'b0) begin
          fail("a STATUS write ends with pslverr");
        end
      end
    endcase
  endtask

  // Each counted span gets a read whose request is aimed at its decision cycle, moved by up to two
  // cycles either way from span to span. Further reads fill the time between them.
  task automatic read_statuses();
    int next = FIRST_TARGET;
    int target;
    while (!traffic_done) begin
      if (decision_latency < 0 || next >= decision_span.size()) begin
        if (!avoid) begin
          status_read();
        end
        pclk_idle(int'($urandom_range(3)));
        continue;
      end
      target = traffic_start + word_111_line[decision_span[next]] + decision_latency
             + (next % SWEEP) - SWEEP / 2 - start_latency - 1;
      if (avoid) begin
        target += SPAN_WORDS / 2;
      end
      next++;
      if (target <= cycle + 1) begin
        continue;
      end
      while (!avoid && cycle + READ_CYCLES < target) begin
        if ($urandom_range(2) == 0 && !no_other) begin
          other_access();
        end
        status_read();
        pclk_idle(int'($urandom_range(2)));
      end
      while (cycle < target) begin
        @(posedge clk);
      end
      status_read();
    end
  endtask

  // RESET ROUNDS
  // After the planned traffic each round clears the checker by a disable and an enable, locks again,
  // slips once and starts a STATUS read. rst_n falls 0 to RESET_DELAYS - 1 clk cycles after the cycle
  // in which the link accepts the read. At 0 the core reset reaches the link at the edge at which the
  // checker samples, so the read ends with pslverr although the checker sampled and cleared the
  // counts. Later the answer may cross first. A STATUS read while the reset is held ends with pslverr without reaching the
  // core, and after the reset STATUS is read until it is served. The reset's own clear leaves both
  // counts 0 in every case.
  localparam int RESET_DELAYS = 12;
  int sampled_then_refused = 0;
  int served_before_reset = 0;

  function automatic int span_count(input span_t span);
    int count = 0;
    for (int half = 0; half < 2 * (LAST_PILOT_WORD + 1); half++) begin
      count += int'(span.intact[half] && is_pilot_word(half / 2));
    end
    return count;
  endfunction

  task automatic drive_spans(input int first, input int count);
    for (int n = first; n < first + count; n++) begin
      for (int word = 0; word < SPAN_WORDS; word++) begin
        @(negedge clk);
        in_valid = 1'b1;
        in_data = make_word(n, word);
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_data = '0;
  endtask

  task automatic wait_enabled(input string what);
    logic [31:0] value;
    int          polls = 0;
    do begin
      apb_read(INFO, value);
      polls++;
    end while (value[2:0] !== 3'b100 && polls < 200);
    if (value[2:0] !== 3'b100) begin
      fail($sformatf("%s: INFO still %08h", what, value));
    end
  endtask

  task automatic reset_round(input int delay);
    logic [31:0] value;
    logic [31:0] want;
    logic        error;
    int          first;
    int          samples;
    int          starts;
    int          turn;
    int          reset_cycle;
    bit          reset_done;
    apb_write(CTRL, 32'h0);
    do begin
      apb_read(INFO, value);
    end while (value[2] !== 1'b0);
    apb_write(CTRL, 32'h1);
    wait_enabled("before a reset round");
    first = plan.size();
    turn = int'($urandom_range(3));
    plan.push_back(make_span(FIND, turn));
    plan.push_back(make_span(GOOD, turn));
    turn = (turn + int'($urandom_range(1, 3))) % 4;
    plan.push_back(make_span(GOOD, turn));
    want = status_word(1'b1, turn, span_count(plan[first + 2]), 1, 0);
    drive_spans(first, 3);
    repeat (30) @(posedge clk);
    if (checker_status() !== want) begin
      fail($sformatf("reset round %0d: the checker holds %08h before the read, expected %08h", delay, checker_status(),
                     want));
    end

    samples = status_samples;
    reset_done = 1'b0;
    fork
      apb(1'b0, STATUS, 32'h0, value, error);
      begin
        do begin
          @(negedge clk);
        end while (dut.u_link.acc_accept !== 1'b1);
        repeat (delay) @(negedge clk);
        rst_n = 1'b0;
        reset_cycle = cycle;
        reset_done = 1'b1;
      end
    join
    if (status_samples != samples + 1) begin
      fail($sformatf("reset round %0d: the checker sampled %0d times", delay, status_samples - samples));
    end
    if (error === 1'b1) begin
      $display("reset round %0d: the checker samples at edge %0d from the fall of rst_n, the read ends with pslverr",
               delay, sample_cycle - reset_cycle);
    end else begin
      $display("reset round %0d: the checker samples at edge %0d from the fall of rst_n, the read is served", delay,
               sample_cycle - reset_cycle);
    end
    if (error === 1'b1) begin
      sampled_then_refused++;
      if (value !== 32'h0) begin
        fail($sformatf("reset round %0d: STATUS read with pslverr returns %08h", delay, value));
      end
    end else begin
      served_before_reset++;
      if (value !== want) begin
        fail($sformatf("reset round %0d: STATUS reads %08h before the reset, expected %08h", delay, value, want));
      end
    end
    repeat (4) @(posedge clk);
    if (dut.u_checker.slip_count !== 8'd0 || dut.u_checker.loss_count !== 8'd0) begin
      fail($sformatf("reset round %0d: counts %0d and %0d after the read and the reset", delay,
                     dut.u_checker.slip_count, dut.u_checker.loss_count));
    end

    // Refused while the reset is held, without reaching the core
    starts = status_starts;
    apb(1'b0, STATUS, 32'h0, value, error);
    if (error !== 1'b1 || value !== 32'h0 || status_starts != starts) begin
      fail($sformatf("reset round %0d: STATUS read in the reset gives pslverr %b and %08h, %0d reached the core", delay,
                     error, value, status_starts - starts));
    end
    while (cycle < reset_cycle + 40) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // The first reads after the reset, until one is served
    for (int polls = 0; polls < 200; polls++) begin
      apb(1'b0, STATUS, 32'h0, value, error);
      if (value !== 32'h0) begin
        fail($sformatf("reset round %0d: STATUS reads %08h after the reset, pslverr %b", delay, value, error));
      end
      if (error === 1'b0) begin
        break;
      end
    end
    if (error !== 1'b0) begin
      fail($sformatf("reset round %0d: STATUS still ends with pslverr after the reset", delay));
    end
  endtask

  // RUN
  task automatic release_resets();
    fork
      begin
        repeat (40) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (6) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
  endtask

  // The traffic runs in a process of its own while the reads go on.
  event traffic_go;

  initial begin
    @(traffic_go);
    drive_traffic();
  end

  task automatic run_traffic();
    -> traffic_go;
    read_statuses();
    wait (traffic_done);
  endtask

  initial begin
    logic [31:0] value;
    int          polls;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("spans=%d", spans));
    avoid = $test$plusargs("avoid_decisions");
    no_other = $test$plusargs("no_other_accesses");
    void'($value$plusargs("first_reset_delay=%d", first_delay));
    void'($urandom(seed));

    case (seed % 4)
      1: spacing = 8;
      2: spacing = 5;
      3: spacing = 3;
      default: spacing = 1;
    endcase
    pilot_words = 0;
    for (int word = 0; word <= LAST_PILOT_WORD; word++) begin
      pilot_words += int'(is_pilot_word(word));
    end
    threshold = int'($urandom_range((pilot_words + 1) / 2 + 1, 2 * pilot_words - 1));
    miss_limit = 1 + int'(seed % 3);
    gap_percent = (seed % 3 == 1) ? 0 : int'($urandom_range(5, 25));
    $display("seed %0d: pilot spacing %0d, %0d pilot words, lock threshold %0d, miss limit %0d, %0d%% gaps",
             seed, spacing, pilot_words, threshold, miss_limit, gap_percent);

    make_codebook();
    make_pilots();
    make_plan();
    make_schedule();
    $display("plan: %0d spans, %0d decisions, %0d slips, %0d lock losses, %0d traffic cycles", spans,
             decision_span.size(), planned_slips, planned_losses, valid_schedule.size());

    // Both resets, then the settings and the pilots of every pilot word
    release_resets();
    pclk_idle(4);
    apb_write(LOOP_GAIN, 32'h0000_1006);
    apb_write(LOOP_FREQ, 32'h0000_0000);
    apb_write(SLICER, {6'd0, 10'(RADIUS_SQ), 8'd0, 8'd64});
    apb_write(CHECKER, {12'd0, 4'(miss_limit), 8'(threshold), 1'b0, 7'(spacing)});
    for (int word = 0; word <= LAST_PILOT_WORD; word++) begin
      if (is_pilot_word(word)) begin
        apb_write(PILOT + 12'(8 * word), pilot_low[word]);
        apb_write(PILOT + 12'(8 * word + 4), pilot_high[word]);
      end
    end
    apb_read(STATUS, value);
    if (value !== 32'h0) begin
      fail($sformatf("STATUS reads %08h before the enable", value));
    end

    apb_write(CTRL, 32'h1);
    polls = 0;
    do begin
      apb_read(INFO, value);
      polls++;
    end while (value[2] !== 1'b1 && polls < 200);
    if (value[2] !== 1'b1) begin
      fail("the enable never takes effect");
    end
    repeat (20) @(posedge clk);

    run_traffic();
    repeat (SETTLE) @(posedge clk);
    for (int r = 0; r < 3; r++) begin
      status_read();
    end
    if (decision_cycles.size() != decision_span.size()) begin
      fail($sformatf("%0d span decisions, the plan has %0d", decision_cycles.size(), decision_span.size()));
    end

    $display("COVER reads %0d", reads);
    $display("COVER reads_at_decision %0d", met);
    $display("COVER reads_at_count_change %0d", met_count_change);
    $display("COVER reads_at_slip %0d", met_slip);
    $display("COVER reads_at_loss %0d", met_loss);
    for (int offset = -4; offset <= 4; offset++) begin
      $display("COVER request_offset %0d: %0d", offset, near[offset]);
    end
    if (met_count_change == 0) begin
      fail("no STATUS read reached the core in the cycle of a decision that changed a count");
    end
    if (planned_slips == 0 || planned_losses == 0) begin
      fail($sformatf("the plan holds %0d slips and %0d lock losses", planned_slips, planned_losses));
    end

    // What the reads returned adds up to the plan's events
    $display("COVER other_accesses_with_counts_unread %0d", other_unread);
    $display("sum: the reads returned %0d slips and %0d lock losses, the plan has %0d and %0d", returned_slips,
             returned_losses, planned_slips, planned_losses);
    if (returned_slips != planned_slips || returned_losses != planned_losses) begin
      fail($sformatf("the reads returned %0d slips and %0d lock losses, the plan has %0d and %0d", returned_slips,
                     returned_losses, planned_slips, planned_losses));
    end
    if (other_unread == 0) begin
      fail("no other access came while counts were unread");
    end

    main_phase = 1'b0;
    for (int delay = first_delay; delay < first_delay + RESET_DELAYS; delay++) begin
      reset_round(delay);
    end
    $display("COVER reset_after_sample_pslverr %0d", sampled_then_refused);
    $display("COVER reset_after_sample_served %0d", served_before_reset);
    if (sampled_then_refused == 0 || served_before_reset == 0) begin
      fail($sformatf("reset rounds: %0d reads with pslverr after the checker sampled, %0d served", sampled_then_refused,
                     served_before_reset));
    end

    if (errors == 0) begin
      $display("PASS seed %0d, %0d STATUS reads", seed, reads);
    end else begin
      $display("FAIL seed %0d: %0d errors", seed, errors);
    end
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $display("FAIL seed %0d: time limit", seed);
    $finish;
  end

endmodule
