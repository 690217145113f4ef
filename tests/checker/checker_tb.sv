// Unit testbench of the pilot checker: span decisions, STATUS reads and the status counts.
`timescale 1ps / 1ps

module checker_tb;
  import cpr_pkg::*;

  localparam int CLK_HALF = 500;
  localparam int DRIVE_DELAY = 100;                       // inputs change here after each edge
  localparam int PROGRAM_DELAY = 300;                     // the test program acts here
  localparam int DECISION_STAGES = 6;                     // write edge to the edge that compares the decisions
  localparam int DECISION_DELAY = DECISION_STAGES + 2;    // write edge of word 111 to its span decision
  localparam int RESET_CYCLES = 32;
  localparam int CLEAR_CYCLES = 8;
  localparam int SEARCH_MARGIN = 12;                      // edges after a clear or a return to SEARCH before a search word
  localparam int ACCESS_LIMIT = 300;
  localparam int PLAN_LIMIT = 4000;                       // cycles without a span decision
  localparam int PILOT_SYMBOLS = 2 * (LAST_PILOT_WORD + 1);
  localparam int NOISE = 4;                               // symbol code of a decision that matches nothing
  localparam int READ_BASE = -7;                          // offset of bit 0 of a plan's reads
  localparam int NO_OFFSET = 1000;
  localparam int AFTER_RESET = 2000;

  typedef enum int {
    SEARCH,
    ARMED,
    TEST,
    LOCKED
  } state_t;

  typedef enum int {
    STATUS_READ,
    STORE_WRITE,
    STORE_READ
  } access_t;

  typedef struct packed {
    int xi;
    int xq;
    int yi;
    int yq;
  } point_t;

  typedef struct packed {
    int                            id;
    logic [PILOT_SYMBOLS-1:0][2:0] code;          // turn of each pilot symbol, or NOISE
    logic [15:0]                   reads;         // bit i: a STATUS read started at the decision edge + i + READ_BASE
    logic                          clear_on;
    int                            clear_offset;  // a one-cycle clear at the decision edge + offset
  } plan_t;

  typedef struct packed {
    int              due;
    int              plan;
    logic            found;                       // entry 0 found, else a span decision
    logic [6:0]      address;
    logic [3:0][7:0] counts;
  } event_t;

  typedef struct packed {
    int          plan;
    int          offset;
    int          sample;                          // edge at which the read sampled
    logic [31:0] word;
  } result_t;

  typedef struct packed {
    int                      due;                 // edge that compares the word with entry 0
    logic [2*4*DEC_BITS-1:0] decision;
    logic [6:0]              address;
    logic                    search;
  } compare_t;

  typedef struct packed {
    int          from;                            // first edge that compares with it
    logic        ready;
    logic [63:0] value;
  } held_t;

  // CLOCKS AND PORTS
  // The root gate takes its enable while clk is low, as the gating cell does. It is open
  // except while a test stops the core clock.
  logic clk = 1'b0;
  logic clk_core;
  logic root_open = 1'b1;
  logic root_latch = 1'b1;
  int   core_edges = 0;

  always #(CLK_HALF) clk = ~clk;

  always @(negedge clk) begin
    root_latch <= root_open;
  end

  assign clk_core = clk & root_latch;

  always @(posedge clk_core) begin
    core_edges++;
  end

  logic                    core_reset = 1'b1;
  logic                    clear;
  logic                    clear_request = 1'b0;
  logic [SPACING_BITS-1:0] pilot_spacing = 7'd8;
  logic [COUNT_BITS-1:0]   lock_threshold = 8'd16;
  logic [MISS_BITS-1:0]    miss_limit = 4'd4;
  logic                    wr_valid = 1'b0;
  logic [6:0]              wr_addr = '0;
  logic                    dec_valid;
  logic [2*4*DEC_BITS-1:0] dec;
  logic [6:0]              origin;
  logic [1:0]              pending_turn;
  logic                    locked;
  logic [COUNT_BITS-1:0]   best_count;
  logic                    access_start = 1'b0;
  logic                    access_write = 1'b0;
  logic                    access_status = 1'b0;
  logic [6:0]              access_entry = '0;
  logic                    access_high = 1'b0;
  logic [63:0]             access_wdata = '0;
  logic                    access_done;
  logic [31:0]             access_rdata;

  // CLEAR FROM THE CORE RESET
  // As at the top: the sequencer's clear register, then the checker's own copy.
  logic root_clear = 1'b1;
  logic reset_clear = 1'b1;

  always @(posedge clk) begin
    root_clear <= core_reset;
    reset_clear <= root_clear;
  end

  assign clear = clear_request || reset_clear;

  // DECISIONS
  // Each word's decisions reach the checker DECISION_STAGES edges after its write edge.
  logic [2*4*DEC_BITS-1:0]    word_dec = '0;
  int                         word_plan = 0;          // plan of the span that the word belongs to
  bit                         word_search = 1'b0;     // the word is meant to match entry 0
  bit                         word_pilot = 1'b0;      // a pilot word of a counted span
  logic [DECISION_STAGES-1:0] line_valid = '0;
  logic [2*4*DEC_BITS-1:0]    line_dec [DECISION_STAGES];

  initial begin
    for (int k = 0; k < DECISION_STAGES; k++) begin
      line_dec[k] = '0;
    end
  end

  always @(posedge clk_core) begin
    line_valid[0] <= wr_valid && !clear;
    line_dec[0] <= word_dec;
    for (int k = 1; k < DECISION_STAGES; k++) begin
      line_valid[k] <= line_valid[k-1];
      line_dec[k] <= line_dec[k-1];
    end
  end

  assign dec_valid = line_valid[DECISION_STAGES-1];
  assign dec = line_dec[DECISION_STAGES-1];

  // DESIGN
  cpr_checker u_checker (
    .clk,
    .clk_core,
    .clear,
    .core_reset,
    .scan_en (1'b0),
    .pilot_spacing,
    .lock_threshold,
    .miss_limit,
    .wr_valid,
    .wr_addr,
    .dec_valid,
    .dec,
    .origin,
    .pending_turn,
    .locked,
    .best_count,
    .access_start,
    .access_write,
    .access_status,
    .access_entry,
    .access_high,
    .access_wdata,
    .access_done,
    .access_rdata
  );

  // ERRORS
  int          seed;
  int          errors = 0;
  int          field_errors [6];
  string       field_names [6] = '{"locked", "pending turn", "reserved", "best count", "slips", "lock losses"};

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0t ps: %s", $time, message);
    end
  endfunction

  // SYMBOLS
  logic [63:0] pilot [128];

  function automatic point_t from_pilot(input logic [31:0] word);
    return '{xi: int'($signed(word[31:24])), xq: int'($signed(word[23:16])),
             yi: int'($signed(word[15:8])), yq: int'($signed(word[7:0]))};
  endfunction

  function automatic point_t from_decision(input logic [4*DEC_BITS-1:0] word);
    return '{xi: int'($signed(word[3*DEC_BITS +: DEC_BITS])), xq: int'($signed(word[2*DEC_BITS +: DEC_BITS])),
             yi: int'($signed(word[DEC_BITS +: DEC_BITS])), yq: int'($signed(word[0 +: DEC_BITS]))};
  endfunction

  // j (I, Q) = (-Q, I) on each polarization, applied turn times
  function automatic point_t turned(input point_t point, input int turn);
    point_t result;
    result = point;
    for (int k = 0; k < turn; k++) begin
      result = '{xi: -result.xq, xq: result.xi, yi: -result.yq, yq: result.yi};
    end
    return result;
  endfunction

  function automatic bit matched(input logic [4*DEC_BITS-1:0] decision, input logic [31:0] target,
                                 input int turn);
    return turned(from_decision(decision), turn) == from_pilot(target);
  endfunction

  // The decision that matches the pilot under the given turn
  function automatic logic [4*DEC_BITS-1:0] decision_of(input logic [31:0] target, input int turn);
    point_t point;
    point = turned(from_pilot(target), (4 - turn) % 4);
    return {DEC_BITS'(point.xi), DEC_BITS'(point.xq), DEC_BITS'(point.yi), DEC_BITS'(point.yq)};
  endfunction

  function automatic logic [4*DEC_BITS-1:0] noise_symbol(input logic [31:0] first, input logic [31:0] second);
    logic [4*DEC_BITS-1:0] decision;
    bit                    clean;
    do begin
      decision = (4*DEC_BITS)'($urandom);
      clean = 1'b1;
      for (int t = 0; t < 4; t++) begin
        if (matched(decision, first, t) || matched(decision, second, t)) begin
          clean = 1'b0;
        end
      end
    end while (!clean);
    return decision;
  endfunction

  function automatic logic [31:0] pilot_symbol();
    logic [31:0] word;
    do begin
      for (int k = 0; k < 4; k++) begin
        word[8*k +: 8] = 8'(int'($urandom_range(62)) - 31);
      end
    end while (word == '0);
    return word;
  endfunction

  function automatic bit zero_match(input logic [2*4*DEC_BITS-1:0] decision, input logic [63:0] entry);
    for (int t = 0; t < 4; t++) begin
      if (matched(decision[0 +: 4*DEC_BITS], entry[31:0], t)
          && matched(decision[4*DEC_BITS +: 4*DEC_BITS], entry[63:32], t)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Both decisions of a word that matches the entry under the turn
  function automatic logic [2*4*DEC_BITS-1:0] word_of(input logic [63:0] entry, input int turn);
    return {decision_of(entry[63:32], turn), decision_of(entry[31:0], turn)};
  endfunction

  // An entry that no turn of the other one equals
  function automatic logic [63:0] other_entry(input logic [63:0] entry);
    logic [63:0] fresh;
    bit          apart;
    do begin
      fresh = {pilot_symbol(), pilot_symbol()};
      apart = 1'b1;
      for (int t = 0; t < 4; t++) begin
        if (from_pilot(fresh[31:0]) == turned(from_pilot(entry[31:0]), t)
            || from_pilot(fresh[63:32]) == turned(from_pilot(entry[63:32]), t)) begin
          apart = 1'b0;
        end
      end
    end while (!apart);
    return fresh;
  endfunction

  // FRAMING
  function automatic bit pilot_word(input int span_word);
    if (span_word > LAST_PILOT_WORD) begin
      return 1'b0;
    end
    if (pilot_spacing <= 7'd1) begin
      return 1'b1;
    end
    return (span_word % int'(pilot_spacing)) == 0;
  endfunction

  function automatic int pilot_words();
    int total;
    total = 0;
    for (int w = 0; w <= LAST_PILOT_WORD; w++) begin
      total += int'(pilot_word(w));
    end
    return total;
  endfunction

  function automatic logic [31:0] status_word(input bit is_locked, input int turn, input int best,
                                              input int slips, input int losses);
    return {8'(losses), 8'(slips), 8'(best), 5'd0, 2'(turn), is_locked};
  endfunction

  // REFERENCE
  // Span decisions follow the rules of the specification, with the design's fixed latency
  // from the write edge of word 111 to the decision. The slip and loss counts take a decision
  // at the next edge, and a STATUS read clears them at the edge at which it samples, before an
  // increment of the same edge, so that no event is lost. The events since the clear and the
  // counts that the reads returned are kept as well.
  state_t     ref_state = SEARCH;
  logic [6:0] ref_origin = '0;
  int         ref_pending = 0;
  int         ref_best = 0;
  int         ref_miss = 0;
  int         ref_slips = 0;                     // counts since the last read
  int         ref_losses = 0;
  int         event_slips = 0;                   // events since the clear
  int         event_losses = 0;
  int         read_slips = 0;                    // counts that the reads returned since the clear
  int         read_losses = 0;
  bit         read_saturated = 1'b0;             // a read returned a count of 255
  int         count_edge = -1;                   // edge at which a decision's count changes
  bit         count_slip = 1'b0;
  bit         count_loss = 1'b0;
  int         span_count [4];
  event_t     events [$];
  logic [6:0] pointer = '0;                      // write address of the span buffer
  int         search_from = 0;
  bit         search_sent = 1'b0;
  bit         checking = 1'b0;
  int         upcoming = 0;                      // the edge that the next inputs meet
  int         decided_plan = 0;
  int         popped_plan = 0;
  int         last_sample = -1000;               // edge at which the last STATUS read sampled
  compare_t   compares [$];                      // words on their way to the compare
  held_t      held [$];                          // the checker's copy of entry 0, newest last
  logic [63:0] stored_zero = '0;                 // entry 0 in the store

  // Pilot store use. A read of entry 0 is owed after a clear, a return to SEARCH and a write to
  // entry 0. After a write it is due in the next cycle without a pilot-word read, clear or core
  // reset, and after a clear or a core reset in the first cycle after it.
  bit         fetch_owed = 1'b1;
  bit         fetch_due = 1'b0;
  bit         fetch_trigger = 1'b0;              // a clear or a return to SEARCH at this edge
  bit         pilot_now = 1'b0;                  // a counted pilot word is written at this edge
  int         pilot_now_word = 0;
  bit         access_stored = 1'b0;              // the open access has used the store
  int         write_edge = -1;                   // edge of the last store write
  int         write_entry = -1;
  int         fetch_edge = -1;                   // edge of the last read of entry 0
  int         clear_edge = -1;                   // last edge with the clear or the core reset

  // Coverage
  int cover_slip = 0;
  int cover_slip_saturated = 0;
  int cover_loss = 0;
  int cover_loss_saturated = 0;
  int cover_same_turn = 0;
  int cover_new_turn_entry = 0;
  int cover_below_locked = 0;
  int cover_test_fail = 0;
  int cover_never_lose = 0;
  int cover_clear_from_locked = 0;
  int cover_clear_meets_slip = 0;
  int cover_clear_meets_loss = 0;
  int cover_reset_with_counts = 0;
  int cover_read_meets_slip = 0;
  int cover_read_meets_loss = 0;
  int cover_read_at_change = 0;                  // a read samples at the decision edge of a count change
  int cover_held_at_change = 0;                  // a read held over a decision that changes a count
  int cover_clear_at_read = 0;                   // a clear at the edge at which a read samples counts
  int cover_other_unread = 0;                    // a pilot-store access while counts are unread
  int cover_reset_cuts_read = 0;                 // the core reset drops a STATUS read, counts unread
  int cover_read_before_reset = 0;               // a read samples counts within 4 edges before the reset
  int cover_interval_saturated = 0;              // a read returns 255
  int cover_zero_write_search = 0;               // entry 0 written in SEARCH
  int cover_zero_write_locked = 0;               // entry 0 written in LOCKED
  int cover_fetch_waited = 0;                    // the read after a write waits for a pilot-word read
  int cover_zero_write_clear = 0;                // entry 0 written during a clear
  int cover_zero_write_stopped = 0;              // entry 0 written with the core clock stopped

  function automatic int best_turn(input logic [3:0][7:0] counts);
    int best;
    best = 0;
    for (int t = 1; t < 4; t++) begin
      if (counts[t] > counts[best]) begin
        best = t;
      end
    end
    return best;
  endfunction

  // A span decision at this edge, which holds a STATUS read started at it
  function automatic bit decision_at(input int edge_index);
    foreach (events[k]) begin
      if (events[k].due == edge_index && !events[k].found) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void enter_search(input int edge_index);
    ref_state = SEARCH;
    search_from = edge_index + SEARCH_MARGIN;
    search_sent = 1'b0;
    fetch_trigger = 1'b1;
  endfunction

  function automatic held_t held_at(input int edge_index);
    for (int k = held.size() - 1; k >= 0; k--) begin
      if (held[k].from <= edge_index) begin
        return held[k];
      end
    end
    return '{from: 0, ready: 1'b0, value: '0};
  endfunction

  function automatic void hold_entry(input int from, input bit ready, input logic [63:0] value);
    held.push_back('{from: from, ready: ready, value: value});
    if (held.size() > 8) begin
      void'(held.pop_front());
    end
  endfunction

  // Events in the order of their edges
  function automatic void add_event(input event_t decision);
    int k;
    k = events.size();
    while (k > 0 && events[k-1].due > decision.due) begin
      k--;
    end
    events.insert(k, decision);
  endfunction

  function automatic void clear_reference(input int edge_index);
    int best;
    if (ref_state == LOCKED) begin
      cover_clear_from_locked++;
    end
    if (reset_clear && (ref_slips != 0 || ref_losses != 0)) begin
      cover_reset_with_counts++;
    end
    // A clear meets an increment at the decision edge or at the edge of the count
    if (count_edge == edge_index) begin
      cover_clear_meets_slip += int'(count_slip);
      cover_clear_meets_loss += int'(count_loss);
    end
    foreach (events[k]) begin
      if (events[k].due == edge_index && !events[k].found && ref_state == LOCKED) begin
        best = best_turn(events[k].counts);
        if (int'(events[k].counts[best]) >= int'(lock_threshold)) begin
          cover_clear_meets_slip += int'(best != ref_pending);
        end else if (miss_limit != '0 && ref_miss + 1 >= int'(miss_limit)) begin
          cover_clear_meets_loss++;
        end
      end
    end
    ref_state = SEARCH;
    ref_origin = '0;
    ref_pending = 0;
    ref_best = 0;
    ref_miss = 0;
    ref_slips = 0;
    ref_losses = 0;
    event_slips = 0;
    event_losses = 0;
    read_slips = 0;
    read_losses = 0;
    read_saturated = 1'b0;
    count_edge = -1;
    events.delete();
    compares.delete();
    hold_entry(edge_index + 1, 1'b0, '0);
    fetch_trigger = 1'b1;
    pointer = '0;
    search_from = edge_index + SEARCH_MARGIN;
    search_sent = 1'b0;
    decided_plan = popped_plan;
    checking = 1'b1;
  endfunction

  function automatic void take_word(input int edge_index, input state_t prior, input int plan,
                                    input bit search_word);
    bit     at_origin;
    bit     counted;
    int     span_word;
    event_t decision;
    at_origin = (wr_addr == ref_origin);
    span_word = int'(7'(wr_addr - ref_origin));
    counted = (prior == TEST) || (prior == LOCKED) || (prior == ARMED && at_origin);
    if (prior == ARMED && at_origin) begin
      ref_state = TEST;
    end
    if (counted) begin
      if (span_word == 0) begin
        span_count = '{default: 0};
      end
      pilot_now = pilot_word(span_word);
      pilot_now_word = span_word;
      if (pilot_word(span_word)) begin
        for (int t = 0; t < 4; t++) begin
          span_count[t] += int'(matched(word_dec[0 +: 4*DEC_BITS], pilot[span_word][31:0], t))
                         + int'(matched(word_dec[4*DEC_BITS +: 4*DEC_BITS], pilot[span_word][63:32], t));
        end
      end
      if (span_word == LAST_PILOT_WORD) begin
        decision.due = edge_index + DECISION_DELAY;
        decision.plan = plan;
        decision.found = 1'b0;
        decision.address = wr_addr;
        for (int t = 0; t < 4; t++) begin
          decision.counts[t] = 8'(span_count[t]);
        end
        add_event(decision);
      end
    end
    compares.push_back('{due: edge_index + DECISION_STAGES, decision: word_dec, address: wr_addr,
                         search: search_word});
    pointer = pointer + 7'd1;
  endfunction

  // The words compared at this edge meet the state before it and the entry 0 held for it
  function automatic void compare_words(input int edge_index, input state_t prior);
    compare_t word;
    held_t    entry;
    event_t   decision;
    while (compares.size() != 0 && compares[0].due <= edge_index) begin
      word = compares.pop_front();
      entry = held_at(edge_index);
      if (word.due == edge_index && prior == SEARCH && entry.ready && zero_match(word.decision, entry.value)) begin
        if (!word.search) begin
          fail("bench: a word that is not a search word matches entry 0");
        end
        decision.due = edge_index + DECISION_DELAY - DECISION_STAGES;
        decision.plan = 0;
        decision.found = 1'b1;
        decision.address = word.address;
        decision.counts = '0;
        add_event(decision);
      end
    end
  endfunction

  // Every read of the pilot store at this edge must have a cause: the pilot word written at it,
  // an owed read of entry 0 or the open access. Entry 0 is never read during a clear or a core
  // reset, and a read due after a write, a clear or a core reset must come at the first edge
  // without a pilot-word read, clear or core reset.
  function automatic void check_store(input int edge_index, input bit owed, input bit due,
                                      input bit enabled, input bit writing, input logic [6:0] address,
                                      input logic [63:0] data);
    bit read;
    bit fetched;
    bit zero_write;
    read = enabled && !writing;
    fetched = 1'b0;
    zero_write = 1'b0;
    if (due && !pilot_now && !clear && !core_reset && !(read && address == 7'd0)) begin
      fail("entry 0 not read in the first cycle without a pilot-word read, clear or core reset after its cause");
      due = 1'b0;
    end
    if (due && pilot_now) begin
      cover_fetch_waited++;
    end
    if (read) begin
      if (pilot_now) begin
        if (address != 7'(pilot_now_word)) begin
          fail($sformatf("pilot word %0d read from entry %0d", pilot_now_word, address));
        end
      end else if (owed && address == 7'd0 && !clear && !core_reset) begin
        fetched = 1'b1;
        fetch_edge = edge_index;
        hold_entry(edge_index + 2, 1'b1, stored_zero);
      end else if (access_open && access_kind == STORE_READ && !access_stored && address == access_entry) begin
        access_stored = 1'b1;
      end else if (clear || core_reset) begin
        fail($sformatf("pilot store read of entry %0d during a clear or a core reset", address));
      end else begin
        fail($sformatf("pilot store read of entry %0d without a cause", address));
      end
    end else if (pilot_now) begin
      fail($sformatf("pilot word %0d not read", pilot_now_word));
    end
    if (enabled && writing) begin
      if (!access_open || access_kind != STORE_WRITE || access_stored || address != access_entry
          || data != access_wdata) begin
        fail($sformatf("pilot store write of entry %0d without its access", address));
      end
      access_stored = 1'b1;
      write_edge = edge_index;
      write_entry = int'(address);
      if (address == 7'd0) begin
        zero_write = 1'b1;
        stored_zero = data;
        cover_zero_write_search += int'(ref_state == SEARCH);
        cover_zero_write_locked += int'(ref_state == LOCKED);
        cover_zero_write_clear += int'(clear);
        cover_zero_write_stopped += int'(!root_latch);
      end
    end
    fetch_owed = (owed && !fetched) || fetch_trigger || zero_write;
    fetch_due = (due && !fetched) || zero_write || clear || core_reset;
    if (clear || core_reset) begin
      clear_edge = edge_index;
    end
    fetch_trigger = 1'b0;
  endfunction

  function automatic void apply_event(input event_t decision, input int edge_index);
    int  best;
    bit  reached;
    if (decision.found) begin
      if (ref_state != SEARCH) begin
        fail("bench: entry 0 found outside SEARCH");
      end
      ref_state = ARMED;
      ref_origin = decision.address;
      return;
    end
    if (decision.plan > decided_plan) begin
      decided_plan = decision.plan;
    end
    best = best_turn(decision.counts);
    reached = int'(decision.counts[best]) >= int'(lock_threshold);
    ref_best = int'(decision.counts[best]);
    count_edge = edge_index + 1;
    count_slip = 1'b0;
    count_loss = 1'b0;
    case (ref_state)
      TEST: begin
        if (reached) begin
          cover_new_turn_entry += int'(best != ref_pending);
          ref_state = LOCKED;
          ref_pending = best;
          ref_miss = 0;
        end else begin
          cover_test_fail++;
          enter_search(edge_index);
        end
      end
      LOCKED: begin
        if (reached) begin
          if (best != ref_pending) begin
            cover_slip++;
            count_slip = 1'b1;
          end else begin
            cover_same_turn++;
          end
          ref_pending = best;
          ref_miss = 0;
        end else begin
          ref_miss = (ref_miss == 15) ? 15 : ref_miss + 1;
          if (miss_limit != '0 && ref_miss >= int'(miss_limit)) begin
            cover_loss++;
            count_loss = 1'b1;
            enter_search(edge_index);
          end else begin
            cover_below_locked++;
            cover_never_lose += int'(miss_limit == '0);
          end
        end
      end
      default: fail("bench: span decision outside TEST and LOCKED");
    endcase
  endfunction

  function automatic void apply_counts(input int edge_index);
    if (count_edge != edge_index) begin
      return;
    end
    if (count_slip) begin
      cover_slip_saturated += int'(ref_slips == 255);
      ref_slips = (ref_slips == 255) ? 255 : ref_slips + 1;
      event_slips++;
    end
    if (count_loss) begin
      cover_loss_saturated += int'(ref_losses == 255);
      ref_losses = (ref_losses == 255) ? 255 : ref_losses + 1;
      event_losses++;
    end
    count_edge = -1;
  endfunction

  // ACCESS RECORD
  bit          access_open = 1'b0;
  int          access_edge = 0;
  access_t     access_kind = STATUS_READ;
  bit          access_held = 1'b0;               // a STATUS read started at a span decision
  bit          access_asked = 1'b0;
  int          access_offset = NO_OFFSET;
  int          access_plan = 0;
  logic [31:0] asked_word = '0;
  bit          asked_ready = 1'b0;
  bit          store_ready = 1'b0;
  result_t     results [$];

  function automatic void compare_status(input logic [31:0] word, input logic [31:0] expected,
                                         input string label);
    logic [31:0] field_masks [6] = '{32'h0000_0001, 32'h0000_0006, 32'h0000_00F8, 32'h0000_FF00,
                                     32'h00FF_0000, 32'hFF00_0000};
    string       which;
    if (word === expected) begin
      return;
    end
    which = "";
    for (int f = 0; f < 6; f++) begin
      if ((word & field_masks[f]) !== (expected & field_masks[f])) begin
        field_errors[f]++;
        which = {which, " ", field_names[f]};
      end
    end
    fail($sformatf("%s: STATUS %h, expected %h (%s )", label, word, expected, which));
  endfunction

  // MONITOR
  // Runs on the falling edge, between the inputs of an edge and the edge itself.
  always @(negedge clk) begin
    int          n;
    state_t      prior;
    int          old_slips;
    int          old_losses;
    bit          answered;
    bit          in_flight;
    bit          owed;
    bit          due;
    bit          store_enabled;
    bit          store_writing;
    logic [6:0]  store_address;
    logic [63:0] store_data;
    n = upcoming;
    answered = 1'b0;
    owed = fetch_owed;
    due = fetch_due;
    pilot_now = 1'b0;
    store_enabled = u_checker.u_pilot_store.enable === 1'b1;
    store_writing = u_checker.u_pilot_store.write === 1'b1;
    store_address = u_checker.u_pilot_store.addr;
    store_data = u_checker.u_pilot_store.write_data;

    if (checking) begin
      if (locked !== (ref_state == LOCKED)) begin
        fail($sformatf("locked %b, expected %b", locked, ref_state == LOCKED));
      end
      if (pending_turn !== 2'(ref_pending)) begin
        fail($sformatf("pending turn %0d, expected %0d", pending_turn, ref_pending));
      end
      if (best_count !== 8'(ref_best)) begin
        fail($sformatf("best count %0d, expected %0d", best_count, ref_best));
      end
      if (origin !== ref_origin) begin
        fail($sformatf("origin %0d, expected %0d", origin, ref_origin));
      end
    end

    // Access answers
    if (checking && access_done !== 1'b0) begin
      if (access_done !== 1'b1) begin
        fail("access_done unknown");
      end else if (!access_open) begin
        fail("access_done without an access");
      end else begin
        access_open = 1'b0;
        case (access_kind)
          STATUS_READ: begin
            answered = 1'b1;
            if (n != access_edge + 1 + int'(access_held)) begin
              fail($sformatf("STATUS answered %0d cycles after its start, expected %0d", n - access_edge,
                             1 + int'(access_held)));
            end
            compare_status(access_rdata, status_word(ref_state == LOCKED, ref_pending, ref_best,
                                                     ref_slips, ref_losses), "read");
            read_slips += int'(access_rdata[23:16]);
            read_losses += int'(access_rdata[31:24]);
            read_saturated |= (access_rdata[23:16] == 8'hFF) || (access_rdata[31:24] == 8'hFF);
            cover_interval_saturated += int'((ref_slips == 255) || (ref_losses == 255));
            cover_clear_at_read += int'(clear && (ref_slips != 0 || ref_losses != 0));
            last_sample = n;
            if (count_edge == n) begin
              fail("a STATUS read samples at the edge where the counts take a decision");
            end
            if (n >= reset_from - 4 && n <= reset_from && (ref_slips != 0 || ref_losses != 0)) begin
              cover_read_before_reset++;
            end
            if (access_asked) begin
              asked_word = access_rdata;
              asked_ready = 1'b1;
            end
            results.push_back('{plan: access_plan, offset: access_offset, sample: n, word: access_rdata});
          end
          STORE_READ: begin
            store_ready = 1'b1;
            cover_other_unread += int'(ref_slips != 0 || ref_losses != 0);
            if (access_rdata !== (access_high ? pilot[access_entry][63:32] : pilot[access_entry][31:0])) begin
              fail($sformatf("pilot entry %0d word %0d reads %h", access_entry, access_high, access_rdata));
            end
          end
          default: begin
            store_ready = 1'b1;
            cover_other_unread += int'(ref_slips != 0 || ref_losses != 0);
          end
        endcase
      end
    end
    // The link drops an access that the core reset cuts short
    if (access_open && core_reset) begin
      cover_reset_cuts_read += int'(access_kind == STATUS_READ && (ref_slips != 0 || ref_losses != 0));
      access_open = 1'b0;
    end
    if (access_open && n - access_edge > ACCESS_LIMIT) begin
      fail("access never answered");
      access_open = 1'b0;
      store_ready = 1'b1;
      asked_ready = 1'b1;
    end

    // A STATUS read still open across this edge
    in_flight = access_open && (access_kind == STATUS_READ);

    // Reference step for this edge
    prior = ref_state;
    old_slips = ref_slips;
    old_losses = ref_losses;
    if (clear) begin
      clear_reference(n);
    end else if (checking) begin
      if (answered) begin
        ref_slips = 0;
        ref_losses = 0;
      end
      if (count_edge == n && (count_slip || count_loss)) begin
        cover_read_at_change += int'(last_sample == n - 1);
        cover_held_at_change += int'(access_open && access_held && access_edge == n - 1);
      end
      apply_counts(n);
      compare_words(n, prior);
      if (wr_valid) begin
        take_word(n, prior, word_plan, word_search);
      end
      while (events.size() != 0 && events[0].due == n) begin
        apply_event(events.pop_front(), n);
      end
    end
    if (checking) begin
      check_store(n, owed, due, store_enabled, store_writing, store_address, store_data);
    end
    if (in_flight && ref_slips > old_slips) begin
      cover_read_meets_slip++;
    end
    if (in_flight && ref_losses > old_losses) begin
      cover_read_meets_loss++;
    end
    upcoming = n + 1;
  end

  // STIMULUS
  int    reset_from = 0;
  int    reset_until = RESET_CYCLES;
  int    clear_from = 0;
  int    clear_until = 0;
  bit    clear_at [int];
  int    read_at [int];                          // start edge of a scheduled read, and its offset
  int    read_plan [int];
  bit    stream_on = 1'b0;
  int    valid_percent = 90;
  bit    polling = 1'b0;
  int    poll_wait = 0;
  bit    asked = 1'b0;
  bit    store_request = 1'b0;
  bit    store_write;
  int    store_entry;
  bit    store_high;
  plan_t plans [$];
  plan_t span_plan;
  int    plan_edge [int];                        // decision edge of each plan, once its word 111 is written
  int    plan_serial = 0;
  bit    auto_search = 1'b1;                     // a search word now and then in SEARCH
  logic [2*4*DEC_BITS-1:0] placed [int];         // search words written at chosen edges
  logic [6:0] placed_address [int];
  int    store_from = 0;                         // first edge at which a store access may start
  int    stop_from = 0;                          // the root gate is shut from this edge
  int    stop_until = 0;

  function automatic logic [4*DEC_BITS-1:0] symbol_for(input int span_word, input int half);
    int          code;
    logic [31:0] entry;
    code = int'(span_plan.code[2*span_word + half]);
    entry = pilot[span_word][32*half +: 32];
    if (code == NOISE) begin
      return noise_symbol(entry, pilot[0][32*half +: 32]);
    end
    return decision_of(entry, code);
  endfunction

  function automatic void schedule(input int decision_edge, input int edge_index);
    int offset;
    plan_edge[span_plan.id] = decision_edge;
    for (int i = 0; i < 16; i++) begin
      if (span_plan.reads[i]) begin
        offset = i + READ_BASE;
        if (decision_edge + offset <= edge_index) begin
          fail("bench: read scheduled too early");
        end
        read_at[decision_edge + offset] = offset;
        read_plan[decision_edge + offset] = span_plan.id;
      end
    end
    if (span_plan.clear_on) begin
      if (decision_edge + span_plan.clear_offset <= edge_index) begin
        fail("bench: clear scheduled too early");
      end
      clear_at[decision_edge + span_plan.clear_offset] = 1'b1;
    end
  endfunction

  function automatic void write_word(input int edge_index);
    bit at_origin;
    bit counted;
    int span_word;
    int turn;
    at_origin = (pointer == ref_origin);
    span_word = int'(7'(pointer - ref_origin));
    counted = (ref_state == TEST) || (ref_state == LOCKED) || (ref_state == ARMED && at_origin);

    // A counted span starts only once its plan is there
    if (counted && span_word == 0) begin
      if (plans.size() == 0) begin
        return;
      end
      span_plan = plans.pop_front();
      popped_plan = span_plan.id;
    end

    wr_valid = 1'b1;
    wr_addr = pointer;
    if (counted) begin
      word_plan = span_plan.id;
      word_pilot = pilot_word(span_word);
      if (pilot_word(span_word)) begin
        word_dec = {symbol_for(span_word, 1), symbol_for(span_word, 0)};
      end
      if (span_word == LAST_PILOT_WORD) begin
        schedule(edge_index + DECISION_DELAY, edge_index);
      end
    end else if (ref_state == SEARCH && auto_search && !search_sent && edge_index >= search_from
                 && $urandom_range(3) == 0) begin
      turn = int'($urandom_range(3));
      word_dec = {decision_of(pilot[0][63:32], turn), decision_of(pilot[0][31:0], turn)};
      word_search = 1'b1;
      search_sent = 1'b1;
    end
  endfunction

  function automatic void start_access(input int edge_index, input access_t kind, input bit from_program,
                                       input int offset, input int plan);
    access_start = 1'b1;
    access_write = (kind == STORE_WRITE);
    access_status = (kind == STATUS_READ);
    if (kind == STATUS_READ) begin
      access_entry = 7'($urandom);
      access_high = 1'($urandom);
      access_wdata = {$urandom, $urandom};
    end else begin
      access_entry = 7'(store_entry);
      access_high = store_high;
      access_wdata = pilot[store_entry];
    end
    access_open = 1'b1;
    access_stored = 1'b0;
    access_edge = edge_index;
    access_kind = kind;
    access_held = (kind == STATUS_READ) && decision_at(edge_index);
    access_asked = from_program;
    access_offset = offset;
    access_plan = plan;
  endfunction

  task automatic drive_cycle();
    int n;
    bit clear_now;
    n = upcoming;

    core_reset = (n >= reset_from) && (n < reset_until);
    root_open = (n < stop_from) || (n >= stop_until);
    clear_request = ((n >= clear_from) && (n < clear_until)) || clear_at.exists(n);
    if (clear_at.exists(n)) begin
      clear_at.delete(n);
    end
    clear_now = clear_request || reset_clear;

    // Word
    wr_valid = 1'b0;
    word_plan = 0;
    word_search = 1'b0;
    word_pilot = 1'b0;
    word_dec = {noise_symbol(pilot[0][63:32], pilot[0][63:32]), noise_symbol(pilot[0][31:0], pilot[0][31:0])};
    if (stream_on && !core_reset && (placed.exists(n) || int'($urandom_range(99)) < valid_percent)) begin
      if (clear_now) begin
        wr_valid = 1'b1;
        wr_addr = pointer;
      end else begin
        write_word(n);
      end
    end
    if (placed.exists(n)) begin
      if (!wr_valid || clear_now || word_pilot) begin
        fail($sformatf("bench: no search word can be placed at edge %0d", n));
      end else begin
        word_dec = placed[n];
        word_search = 1'b1;
        placed_address[n] = wr_addr;
      end
      placed.delete(n);
    end

    // Access
    access_start = 1'b0;
    if (!access_open && !core_reset) begin
      if (read_at.exists(n)) begin
        start_access(n, STATUS_READ, 1'b0, read_at[n], read_plan[n]);
        read_at.delete(n);
        read_plan.delete(n);
      end else if (!read_at.exists(n + 1) && !(decision_at(n) && read_at.exists(n + 2))) begin
        // A read started at a span decision is held one cycle, so it would also block a scheduled
        // read two edges later.
        if (asked) begin
          start_access(n, STATUS_READ, 1'b1, NO_OFFSET, 0);
          asked = 1'b0;
        end else if (store_request && n >= store_from) begin
          start_access(n, store_write ? STORE_WRITE : STORE_READ, 1'b1, NO_OFFSET, 0);
          store_request = 1'b0;
        end else if (polling && poll_wait == 0) begin
          start_access(n, STATUS_READ, 1'b0, NO_OFFSET, 0);
          poll_wait = int'($urandom_range(1, 10));
        end
      end
    end else if (read_at.exists(n)) begin
      fail("bench: scheduled read blocked by an open access");
      read_at.delete(n);
      read_plan.delete(n);
    end
    if (poll_wait > 0) begin
      poll_wait--;
    end
  endtask

  initial begin
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);
      drive_cycle();
    end
  end

  // PLANS
  function automatic plan_t plan_fill(input int code);
    plan_t plan;
    plan.id = 0;
    plan.reads = '0;
    plan.clear_on = 1'b0;
    plan.clear_offset = 0;
    for (int s = 0; s < PILOT_SYMBOLS; s++) begin
      plan.code[s] = 3'(code);
    end
    return plan;
  endfunction

  function automatic plan_t plan_hit(input int turn);
    return plan_fill(turn);
  endfunction

  function automatic plan_t plan_miss();
    return plan_fill(NOISE);
  endfunction

  // first symbols of the span on turn first_turn, the next ones on second_turn
  function automatic plan_t plan_split(input int first_turn, input int first, input int second_turn,
                                       input int second);
    plan_t plan;
    int    taken;
    plan = plan_fill(NOISE);
    taken = 0;
    for (int w = 0; w <= LAST_PILOT_WORD; w++) begin
      for (int half = 0; half < 2; half++) begin
        if (pilot_word(w)) begin
          if (taken < first) begin
            plan.code[2*w + half] = 3'(first_turn);
          end else if (taken < first + second) begin
            plan.code[2*w + half] = 3'(second_turn);
          end
          taken++;
        end
      end
    end
    return plan;
  endfunction

  function automatic plan_t plan_count(input int turn, input int count);
    return plan_split(turn, count, 0, 0);
  endfunction

  function automatic plan_t plan_random();
    plan_t plan;
    int    main_turn;
    int    weight;
    main_turn = int'($urandom_range(3));
    weight = int'($urandom_range(100));
    plan = plan_fill(NOISE);
    for (int s = 0; s < PILOT_SYMBOLS; s++) begin
      if (int'($urandom_range(99)) < weight) begin
        plan.code[s] = 3'(main_turn);
      end else if ($urandom_range(1) == 0) begin
        plan.code[s] = 3'($urandom_range(3));
      end
    end
    return plan;
  endfunction

  function automatic plan_t with_reads(input plan_t plan, input int offsets [$]);
    foreach (offsets[k]) begin
      plan.reads[offsets[k] - READ_BASE] = 1'b1;
    end
    return plan;
  endfunction

  function automatic plan_t with_clear(input plan_t plan, input int offset);
    plan.clear_on = 1'b1;
    plan.clear_offset = offset;
    return plan;
  endfunction

  function automatic int push(input plan_t plan);
    plan_serial++;
    plan.id = plan_serial;
    plans.push_back(plan);
    return plan_serial;
  endfunction

  // TEST PROGRAM STEPS
  task automatic settle();
    @(posedge clk);
    #(PROGRAM_DELAY);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) begin
      settle();
    end
  endtask

  task automatic wait_plan(input int id);
    int waited;
    int seen;
    waited = 0;
    seen = decided_plan;
    while (decided_plan < id && waited < PLAN_LIMIT) begin
      settle();
      if (decided_plan != seen) begin
        seen = decided_plan;
        waited = 0;
      end else begin
        waited++;
      end
    end
    if (decided_plan < id) begin
      fail($sformatf("plan %0d never decided", id));
      plans.delete();
      decided_plan = plan_serial;
    end
  endtask

  task automatic status_read(output logic [31:0] word);
    int waited;
    asked_ready = 1'b0;
    asked = 1'b1;
    waited = 0;
    while (!asked_ready && waited < ACCESS_LIMIT) begin
      settle();
      waited++;
    end
    if (!asked_ready) begin
      fail("STATUS read never started");
      asked = 1'b0;
    end
    word = asked_word;
  endtask

  // A program read: its fields, and the events since the clear that all reads have returned, this one
  // included. The monitor checks the counts of every read against the reference, and where no read
  // returned 255 the counts returned must add up to the reference's events.
  task automatic expect_status(input string label, input bit is_locked, input int turn, input int best,
                               input int slips, input int losses);
    logic [31:0] word;
    status_read(word);
    compare_status(word & 32'h0000_FFFF, status_word(is_locked, turn, best, 0, 0), label);
    if (read_slips != slips || read_losses != losses) begin
      fail($sformatf("%s: the reads returned %0d slips and %0d lock losses since the clear, expected %0d and %0d",
                     label, read_slips, read_losses, slips, losses));
    end
    check_sum(label);
  endtask

  function automatic void check_sum(input string label);
    if (!read_saturated && (read_slips != event_slips || read_losses != event_losses)) begin
      fail($sformatf("%s: the reads returned %0d slips and %0d lock losses, the reference counts %0d and %0d",
                     label, read_slips, read_losses, event_slips, event_losses));
    end
  endfunction

  // A program read with its counts since the read before, for tests without polling
  task automatic expect_read(input string label, input bit is_locked, input int turn, input int best,
                             input int slips, input int losses);
    logic [31:0] word;
    status_read(word);
    compare_status(word, status_word(is_locked, turn, best, slips, losses), label);
  endtask

  // The edge, relative to the decision, after which a read started at this offset samples STATUS.
  // A read started at the decision edge is held until the counts have taken the decision.
  function automatic int sampled_after(input int offset);
    return offset + int'(offset == 0);
  endfunction

  // Checks the scheduled reads of one plan in the order in which they sampled, with any other read
  // between them. A read returns the fields of before_word, those of after_word once it samples after
  // the edge of the change, and 0 once it samples after a clear at clear_offset. Its counts are those
  // that no read before it returned: the first read returns the counts of before_word, which were
  // unread before the plan, and the first read after the change also returns the change's
  // increments, the counts of after_word.
  task automatic expect_results(input string label, input int plan, input int count, input int change,
                                input logic [31:0] before_word, input logic [31:0] after_word,
                                input int clear_offset = NO_OFFSET);
    int          first;
    int          last;
    int          found;
    int          base;
    int          sampled;
    int          unread [2];
    int          step [2];
    bit          seen;
    logic [31:0] expected;
    first = -1;
    last = -1;
    found = 0;
    wait_cycles(16);
    foreach (results[k]) begin
      if (results[k].plan == plan && results[k].offset != NO_OFFSET) begin
        first = (first < 0) ? k : first;
        last = k;
        found++;
      end
    end
    if (found != count) begin
      fail($sformatf("%s: %0d scheduled reads answered, expected %0d", label, found, count));
    end
    if (first >= 0) begin
      base = results[first].sample - sampled_after(results[first].offset);
      unread = '{int'(before_word[23:16]), int'(before_word[31:24])};
      step = '{int'(after_word[23:16]), int'(after_word[31:24])};
      seen = 1'b0;
      for (int k = first; k <= last; k++) begin
        sampled = results[k].sample - base;
        if (sampled >= clear_offset) begin
          expected = status_word(0, 0, 0, 0, 0);
        end else if (sampled >= change) begin
          expected = {8'(unread[1] + (seen ? 0 : step[1])), 8'(unread[0] + (seen ? 0 : step[0])),
                      after_word[15:0]};
          seen = 1'b1;
        end else begin
          expected = {8'(unread[1]), 8'(unread[0]), before_word[15:0]};
        end
        unread = '{0, 0};
        compare_status(results[k].word, expected,
                       $sformatf("%s, read sampling after edge %0d of the decision", label, sampled));
      end
    end
    results.delete();
  endtask

  task automatic store_access(input bit write, input int entry, input bit high);
    int waited;
    store_ready = 1'b0;
    store_write = write;
    store_entry = entry;
    store_high = high;
    store_request = 1'b1;
    waited = 0;
    while (!store_ready && waited < 2 * ACCESS_LIMIT) begin
      settle();
      waited++;
    end
    if (!store_ready) begin
      fail("pilot store access never answered");
    end
  endtask

  // Clears for CLEAR_CYCLES and changes the settings while the clear is on
  task automatic restart(input int spacing, input int threshold, input int limit);
    clear_from = upcoming + 1;
    clear_until = clear_from + CLEAR_CYCLES;
    settle();
    pilot_spacing = 7'(spacing);
    lock_threshold = 8'(threshold);
    miss_limit = 4'(limit);
    plans.delete();
    decided_plan = plan_serial;
    wait_cycles(CLEAR_CYCLES + 2);
  endtask

  task automatic lock(input int turn);
    wait_plan(push(plan_hit(turn)));
  endtask

  task automatic clear_now();
    clear_from = upcoming + 1;
    clear_until = clear_from + CLEAR_CYCLES;
    wait_cycles(CLEAR_CYCLES + 2);
  endtask

  // TESTS
  string test_name;
  int    test_errors;
  string summary [$];

  task automatic begin_test(input string name);
    test_name = name;
    test_errors = errors;
    polling = 1'b1;
    results.delete();
    $display("test %s", name);
  endtask

  task automatic end_test();
    if (errors == test_errors) begin
      summary.push_back($sformatf("ok    %s", test_name));
    end else begin
      summary.push_back($sformatf("FAIL  %s (%0d errors)", test_name, errors - test_errors));
    end
  endtask

  // Slips, equal turns, thresholds, ties and lock losses, one span at a time
  task automatic test_definitions();
    int full;
    int slips;
    begin_test("definitions");
    restart(8, 14, 2);
    full = 2 * pilot_words();
    expect_status("after the clear", 0, 0, 0, 0, 0);
    lock(1);
    expect_status("TEST to LOCKED on a new turn", 1, 1, full, 0, 0);
    wait_plan(push(plan_hit(1)));
    expect_status("same turn", 1, 1, full, 0, 0);
    wait_plan(push(plan_hit(3)));
    expect_status("new turn", 1, 3, full, 1, 0);
    wait_plan(push(plan_count(2, 13)));
    expect_status("below the threshold", 1, 3, 13, 1, 0);
    wait_plan(push(plan_count(2, 14)));
    expect_status("at the threshold", 1, 2, 14, 2, 0);
    wait_plan(push(plan_split(3, 14, 1, 14)));
    expect_status("tie to the lower turn", 1, 1, 14, 3, 0);
    wait_plan(push(plan_split(2, 14, 1, 14)));
    expect_status("tie on the pending turn", 1, 1, 14, 3, 0);
    wait_plan(push(plan_miss()));
    expect_status("first miss", 1, 1, 0, 3, 0);
    wait_plan(push(plan_miss()));
    expect_status("miss limit reached", 0, 1, 0, 3, 1);
    lock(2);
    expect_status("TEST to LOCKED after a loss", 1, 2, full, 3, 1);
    wait_plan(push(plan_count(3, 13)));
    expect_status("miss", 1, 2, 13, 3, 1);
    wait_plan(push(plan_hit(2)));
    expect_status("hit clears the miss count", 1, 2, full, 3, 1);
    wait_plan(push(plan_miss()));
    expect_status("miss after a hit", 1, 2, 0, 3, 1);
    wait_plan(push(plan_miss()));
    expect_status("second loss", 0, 2, 0, 3, 2);
    wait_plan(push(plan_count(1, 13)));
    expect_status("TEST below the threshold", 0, 2, 13, 3, 2);
    lock(0);
    expect_status("lock after a failed TEST", 1, 0, full, 3, 2);

    // Every pair of turns tied, from the higher one, each a slip to it and back
    slips = 3;
    for (int low = 0; low < 3; low++) begin
      for (int high = low + 1; high < 4; high++) begin
        wait_plan(push(plan_hit(high)));
        wait_plan(push(plan_split(high, 14, low, 14)));
        slips += 2;
        expect_status($sformatf("tie of turns %0d and %0d", low, high), 1, low, 14, slips, 2);
      end
    end
    end_test();
  endtask

  task automatic test_miss_limits();
    int limits [4] = '{1, 3, 15, 0};
    int spacings [4] = '{16, 1, 37, 3};
    int full;
    int last;
    begin_test("miss limits");
    foreach (limits[k]) begin
      restart(spacings[k], 1, limits[k]);
      full = 2 * pilot_words();
      lock_threshold = 8'(full / 2);
      lock(1);
      if (limits[k] == 0) begin
        for (int m = 0; m < 20; m++) begin
          last = push(plan_count(2, full / 2 - 1));
        end
        wait_plan(last);
        expect_status("20 misses with miss_limit 0", 1, 1, full / 2 - 1, 0, 0);
        wait_plan(push(plan_hit(2)));
        expect_status("slip after 20 misses", 1, 2, full, 1, 0);
      end else begin
        for (int round = 0; round < 2; round++) begin
          last = 0;
          for (int m = 0; m + 1 < limits[k]; m++) begin
            last = push(plan_miss());
          end
          if (last != 0) begin
            wait_plan(last);
            expect_status($sformatf("%0d misses below miss_limit %0d", limits[k] - 1, limits[k]),
                          1, 1, 0, 0, 0);
          end
          if (round == 0) begin
            wait_plan(push(plan_hit(1)));
          end
        end
        wait_plan(push(plan_miss()));
        expect_status($sformatf("miss_limit %0d reached", limits[k]), 0, 1, 0, 0, 1);
      end
    end
    end_test();
  endtask

  task automatic test_clear_from_locked();
    int id;
    begin_test("clear from LOCKED");
    for (int round = 0; round < 4; round++) begin
      restart(8, 14, 1);
      lock(0);
      wait_plan(push(plan_hit(1)));
      wait_plan(push(plan_hit(2)));
      wait_plan(push(plan_miss()));
      lock(3);
      expect_status("before the clear", 1, 3, 28, 2, 1);
      id = push(plan_hit(3));
      wait_cycles(int'($urandom_range(5, 150)));
      clear_now();
      expect_status("after the clear", 0, 0, 0, 0, 0);
      wait_plan(id);
      wait_cycles(100);
      expect_status("100 cycles after the clear", 0, 0, 0, 0, 0);
      lock(1);
      expect_status("lock after the clear", 1, 1, 28, 0, 0);
    end
    end_test();
  endtask

  // A one-cycle clear at or near the edge of a counting decision and of its count. Reads start
  // one and two edges on either side of the clear.
  task automatic test_clear_meets_count();
    int offsets [8] = '{-7, -4, -2, -1, 0, 1, 2, 4};
    int reads [$];
    int id;
    int clear_edge;
    begin_test("clear meets an increment");
    polling = 1'b0;
    foreach (offsets[k]) begin
      clear_edge = offsets[k];
      for (int pair = 0; pair < 2; pair++) begin
        reads.delete();
        for (int r = (pair == 0) ? -1 : -2; r <= 1; r += 2) begin
          if (clear_edge + r >= READ_BASE) begin
            reads.push_back(clear_edge + r);
          end
        end

        // A read held at the decision blocks a read two edges later, so the one nearer the clear is kept
        if (reads.size() == 2 && reads[0] == 0 && reads[1] == 2) begin
          reads.delete((clear_edge == 1) ? 1 : 0);
        end

        restart(8, 14, 1);
        lock(0);
        wait_plan(push(plan_hit(1)));
        id = push(with_clear(with_reads(plan_hit(2), reads), clear_edge));
        wait_plan(id);
        expect_results($sformatf("slip, clear at decision %0d", clear_edge), id, reads.size(), 0,
                       status_word(1, 1, 28, 1, 0), status_word(1, 2, 28, 1, 0), clear_edge);
        expect_status("after a clear that met a slip", 0, 0, 0, 0, 0);

        restart(8, 14, 1);
        lock(0);
        wait_plan(push(plan_miss()));
        lock(1);
        id = push(with_clear(with_reads(plan_miss(), reads), clear_edge));
        wait_plan(id);
        expect_results($sformatf("loss, clear at decision %0d", clear_edge), id, reads.size(), 0,
                       status_word(1, 1, 28, 0, 1), status_word(0, 1, 0, 0, 1), clear_edge);
        expect_status("after a clear that met a loss", 0, 0, 0, 0, 0);
      end
    end
    end_test();
  endtask

  // One span decision with STATUS reads started around its edge
  task automatic decide_with_reads(input string label, input plan_t plan, input int reads [$],
                                   input logic [31:0] before_word, input logic [31:0] after_word);
    int id;
    id = push(with_reads(plan, reads));
    wait_plan(id);
    expect_results(label, id, reads.size(), 0, before_word, after_word);
  endtask

  // Reads start before the decision, at it, at the edge of the count and after it
  task automatic test_read_meets_change();
    int sets [3][4] = '{'{-3, -1, 1, 3}, '{-2, 0, 3, 5}, '{-4, -2, 2, 4}};
    int reads [$];
    begin_test("read meets a change");
    polling = 1'b0;
    restart(8, 14, 1);
    lock(0);
    for (int k = 0; k < 3; k++) begin
      reads.delete();
      foreach (sets[k][r]) begin
        reads.push_back(sets[k][r]);
      end
      decide_with_reads("slip", plan_hit(1), reads, status_word(1, 0, 28, 0, 0), status_word(1, 1, 28, 1, 0));
      decide_with_reads("same turn", plan_count(1, 20), reads, status_word(1, 1, 28, 0, 0), status_word(1, 1, 20, 0, 0));
      decide_with_reads("loss", plan_miss(), reads, status_word(1, 1, 20, 0, 0), status_word(0, 1, 0, 0, 1));
      decide_with_reads("TEST to LOCKED", plan_hit(2), reads, status_word(0, 1, 0, 0, 0), status_word(1, 2, 28, 0, 0));
      decide_with_reads("second slip", plan_hit(0), reads, status_word(1, 2, 28, 0, 0), status_word(1, 0, 28, 1, 0));
    end
    expect_status("after the reads", 1, 0, 28, 6, 3);
    end_test();
  endtask

  task automatic test_core_reset();
    int id;
    int start;
    begin_test("core reset");
    for (int round = 0; round < 3; round++) begin
      restart(8, 14, 1);
      lock(0);
      wait_plan(push(plan_hit(1)));
      wait_plan(push(plan_hit(2)));
      wait_plan(push(plan_miss()));
      lock(3);
      expect_status("before the core reset", 1, 3, 28, 2, 1);
      id = push(plan_hit(3));
      wait_cycles(int'($urandom_range(5, 150)));

      // STATUS read in the first cycle after the reset
      start = upcoming + 1;
      reset_from = start;
      reset_until = start + RESET_CYCLES;
      read_at[reset_until] = AFTER_RESET;
      read_plan[reset_until] = id;
      wait_cycles(RESET_CYCLES + 8);
      expect_results("read in the first cycle after the core reset", id, 1, 0, '0, status_word(0, 0, 0, 0, 0));
      wait_plan(id);
      expect_status("after the core reset", 0, 0, 0, 0, 0);
      lock(1);
      expect_status("lock after the core reset", 1, 1, 28, 0, 0);
    end
    end_test();
  endtask

  // A read held over a slip decision with an earlier slip unread, and the core reset from one to four
  // edges after the decision. At one edge the reset drops the read before it samples, as the link
  // then ends it with pslverr. Later the read samples, clears both counts and is answered, and the
  // reset clears them again. Either way the reset's own clear leaves both counts 0.
  task automatic test_reset_meets_read();
    int id;
    int reads [$];
    begin_test("core reset meets a read");
    polling = 1'b0;
    reads.push_back(0);
    for (int delay = 1; delay <= 4; delay++) begin
      restart(8, 14, 1);
      lock(0);
      wait_plan(push(plan_hit(1)));
      id = push(with_reads(plan_hit(2), reads));
      while (!plan_edge.exists(id)) begin
        settle();
      end
      reset_from = plan_edge[id] + delay;
      reset_until = reset_from + RESET_CYCLES;
      wait_cycles(RESET_CYCLES + 24);
      if (delay == 1) begin
        expect_results("read dropped by the core reset", id, 0, 0, '0, '0);
      end else begin
        expect_results($sformatf("read answered before a core reset %0d edges after the decision", delay), id, 1, 0,
                       status_word(1, 1, 28, 1, 0), status_word(1, 2, 28, 1, 0));
      end
      expect_read("after the core reset", 0, 0, 0, 0, 0);
    end
    end_test();
  endtask

  // The counts of a slip and a lock loss are returned by the first read after them, and a second read
  // returns 0 in both.
  task automatic test_read_clears();
    begin_test("read clears the counts");
    polling = 1'b0;
    restart(8, 14, 1);
    lock(0);
    wait_plan(push(plan_hit(1)));
    wait_plan(push(plan_miss()));
    lock(2);
    expect_read("slip and loss unread", 1, 2, 28, 1, 1);
    expect_read("read again", 1, 2, 28, 0, 0);
    wait_plan(push(plan_hit(3)));
    wait_plan(push(plan_hit(0)));
    expect_read("two slips since the read", 1, 0, 28, 2, 0);
    expect_status("events since the clear", 1, 0, 28, 3, 1);
    end_test();
  endtask

  // Pilot-store reads and writes of the entries' own values between the events and the read
  task automatic test_other_accesses();
    int entry;
    begin_test("other accesses clear nothing");
    polling = 1'b0;
    restart(8, 14, 1);
    lock(0);
    wait_plan(push(plan_hit(1)));
    for (int k = 0; k < 4; k++) begin
      entry = int'($urandom_range(127));
      store_access(1'b0, entry, 1'($urandom));
      store_access(1'b1, entry, 1'b1);
    end
    wait_plan(push(plan_miss()));
    store_access(1'b0, 0, 1'b0);
    expect_read("after pilot-store accesses", 0, 1, 0, 1, 1);
    end_test();
  endtask

  // A slip and a lock loss with reads at every other edge from 7 before the decision to 8 after it,
  // odd and even offsets in turn, then with a single read at each of those offsets. A read started at
  // the decision is held two edges, so the read two edges later is left out. Program reads take what
  // the scheduled reads left, so that nothing may be lost or counted twice.
  task automatic test_reads_every_cycle();
    int reads [$];
    int slips;
    int losses;
    int id;
    begin_test("reads in every cycle around a decision");
    polling = 1'b0;
    restart(8, 14, 1);
    lock(0);
    slips = 0;
    losses = 0;
    for (int pass = 0; pass < 2 + 16; pass++) begin
      reads.delete();
      if (pass < 2) begin
        for (int offset = READ_BASE + pass; offset <= READ_BASE + 15; offset += 2) begin
          if (offset != 2) begin
            reads.push_back(offset);
          end
        end
      end else begin
        reads.push_back(READ_BASE + pass - 2);
      end
      id = push(with_reads(plan_hit(2 * (pass % 2) + 1), reads));
      wait_plan(id);
      expect_results($sformatf("slip, pass %0d", pass), id, reads.size(), 0,
                     status_word(1, 2 * (pass % 2), 28, 0, 0), status_word(1, 2 * (pass % 2) + 1, 28, 1, 0));
      slips++;
      expect_status($sformatf("after the slip of pass %0d", pass), 1, 2 * (pass % 2) + 1, 28, slips, losses);
      id = push(with_reads(plan_miss(), reads));
      wait_plan(id);
      expect_results($sformatf("loss, pass %0d", pass), id, reads.size(), 0,
                     status_word(1, 2 * (pass % 2) + 1, 28, 0, 0), status_word(0, 2 * (pass % 2) + 1, 0, 0, 1));
      losses++;
      expect_status($sformatf("after the loss of pass %0d", pass), 0, 2 * (pass % 2) + 1, 0, slips, losses);
      lock(2 * (1 - pass % 2));
    end
    end_test();
  endtask

  task automatic test_random(input int rounds);
    int spacings [10] = '{0, 1, 2, 3, 5, 8, 16, 37, 111, 127};
    int full;
    int last;
    int offsets [$];
    int offset;
    plan_t plan;
    logic [31:0] word;
    begin_test("random spans");
    for (int round = 0; round < rounds; round++) begin
      restart(spacings[$urandom_range(9)], 1, int'($urandom_range(4)));
      full = 2 * pilot_words();
      lock_threshold = 8'($urandom_range(1, full));
      last = 0;
      repeat (int'($urandom_range(8, 16))) begin
        case ($urandom_range(9))
          0, 1, 2: plan = plan_hit(int'($urandom_range(3)));
          3: plan = plan_miss();
          4, 5: plan = plan_count(int'($urandom_range(3)), int'($urandom_range(full)));
          6: plan = plan_split(int'($urandom_range(3)), int'($urandom_range(full / 2)),
                               int'($urandom_range(3)), int'($urandom_range(full / 2)));
          default: plan = plan_random();
        endcase
        if ($urandom_range(3) == 0) begin
          offsets.delete();
          offset = READ_BASE + int'($urandom_range(2));
          while (offset <= READ_BASE + 15) begin
            offsets.push_back(offset);
            offset += int'($urandom_range(2, 6)) + int'(offset == 0);
          end
          plan = with_reads(plan, offsets);
        end
        if ($urandom_range(19) == 0) begin
          plan = with_clear(plan, int'($urandom_range(9)) - 7);
        end
        last = push(plan);
      end
      wait_plan(last);
      wait_cycles(4);
      status_read(word);
      check_sum($sformatf("random round %0d", round));
      results.delete();
    end
    end_test();
  endtask

  // Without polling, so that each count saturates within one interval between reads: 256 events
  // with no read, then a decision with reads two edges before it, at it and three edges after it.
  // The first returns 255, the held one the new event alone and the last 0.
  task automatic test_saturation();
    int id;
    int turn;
    int edge_reads [$];
    begin_test("saturation");
    polling = 1'b0;
    edge_reads.push_back(-2);
    edge_reads.push_back(0);
    edge_reads.push_back(3);

    // Slips
    restart(16, 14, 1);
    lock(0);
    turn = 0;
    for (int k = 1; k <= 256; k++) begin
      turn = (turn + 1) % 4;
      id = push(plan_hit(turn));
    end
    wait_plan(id);
    decide_with_reads("slip after 256 unread", plan_hit((turn + 1) % 4), edge_reads,
                      status_word(1, turn, 14, 255, 0), status_word(1, (turn + 1) % 4, 14, 1, 0));
    turn = (turn + 1) % 4;
    for (int k = 1; k <= 6; k++) begin
      turn = (turn + 1) % 4;
      id = push(plan_hit(turn));
    end
    wait_plan(id);
    expect_read("6 slips after the read", 1, turn, 14, 6, 0);

    // Lock losses, each followed by a new lock and now and then a slip
    for (int k = 1; k <= 256; k++) begin
      id = push(plan_miss());
      turn = (turn + 1) % 4;
      id = push(plan_hit(turn));
      if (k % 16 == 0) begin
        turn = (turn + 1) % 4;
        id = push(plan_hit(turn));
      end
    end
    wait_plan(id);
    decide_with_reads("loss after 256 unread", plan_miss(), edge_reads,
                      status_word(1, turn, 14, 16, 255), status_word(0, turn, 0, 0, 1));
    turn = (turn + 1) % 4;
    lock(turn);
    for (int k = 1; k <= 3; k++) begin
      turn = (turn + 1) % 4;
      id = push(plan_hit(turn));
      id = push(plan_miss());
    end
    wait_plan(id);
    expect_read("a slip and 3 losses after the read", 0, turn, 0, 1, 3);
    clear_now();
    expect_read("clear", 0, 0, 0, 0, 0);
    end_test();
  endtask

  // A store write that starts at edge start, in a cycle without a checker read, is written at the
  // next edge
  task automatic write_entry_at(input int entry, input logic [63:0] value, input int start);
    pilot[entry] = value;
    store_from = start;
    store_access(1'b1, entry, 1'b0);
    store_from = 0;
    if (write_edge != start + 1 || write_entry != entry) begin
      fail($sformatf("bench: entry %0d written at edge %0d, planned for %0d", entry, write_edge, start + 1));
    end
  endtask

  task automatic expect_origin(input string label, input int word_edge);
    if (!placed_address.exists(word_edge)) begin
      fail($sformatf("%s: no search word at edge %0d", label, word_edge));
    end else if (origin !== placed_address[word_edge]) begin
      fail($sformatf("%s: origin %0d, expected %0d", label, origin, placed_address[word_edge]));
    end
  endtask

  // Entry 0 written in SEARCH at edge W. A word compared at W + 2 meets the held entry, one
  // compared at W + 3 the new one. Compares take the words written 6 edges before them.
  task automatic test_zero_write_search();
    logic [63:0] earlier;
    logic [63:0] fresh;
    int          start;
    int          word_edge;
    int          turn;
    begin_test("entry 0 written in SEARCH");
    polling = 1'b0;
    for (int round = 0; round < 8; round++) begin
      auto_search = 1'b0;
      restart(8, 14, 1);
      wait_cycles(SEARCH_MARGIN);
      earlier = pilot[0];
      fresh = other_entry(earlier);
      turn = int'($urandom_range(3));
      start = upcoming + 8;
      if (round[0]) begin
        word_edge = start - 3;
        placed[word_edge] = word_of(earlier, turn);
      end else begin
        placed[start - 3] = word_of(fresh, turn);
        word_edge = start - 2;
        placed[word_edge] = word_of(fresh, (turn + 1) % 4);
      end
      write_entry_at(0, fresh, start);
      wait_cycles(8);
      expect_origin(round[0] ? "old entry compared at the second edge after the write"
                             : "new entry compared at the third edge after the write", word_edge);
      lock(turn);
      expect_status("lock on the found origin", 1, turn, 28, 0, 0);
    end
    auto_search = 1'b1;
    end_test();
  endtask

  // Entry 0 rewritten in mid-span while LOCKED, at pilot spacing 1 and 8. The next span loses the
  // lock, and a word matching the new entry is compared at the first edge in SEARCH.
  task automatic test_zero_write_locked();
    logic [63:0] fresh;
    int          id;
    int          loss;
    int          turn;
    int          full;
    begin_test("entry 0 rewritten while LOCKED");
    polling = 1'b0;
    for (int round = 0; round < 4; round++) begin
      restart(round[0] ? 1 : 8, 1, 1);
      full = 2 * pilot_words();
      lock_threshold = 8'(full / 2);
      turn = int'($urandom_range(3));
      lock(turn);
      fresh = other_entry(pilot[0]);
      id = push(plan_hit(turn));
      while (popped_plan < id) begin
        settle();
      end
      wait_cycles(int'($urandom_range(4, 60)));
      pilot[0] = fresh;
      store_access(1'b1, 0, 1'b0);
      wait_plan(id);

      id = push(plan_miss());
      while (!plan_edge.exists(id)) begin
        settle();
      end
      loss = plan_edge[id];
      if (loss - 5 <= upcoming) begin
        fail("bench: too late to place the word after the loss");
      end
      turn = int'($urandom_range(3));
      placed[loss - 5] = word_of(fresh, turn);
      wait_plan(id);
      wait_cycles(4);
      expect_origin("new entry compared at the first edge after the loss", loss - 5);
      lock(turn);
      expect_status("lock after the loss", 1, turn, full, 0, 1);
    end
    end_test();
  endtask

  // Writes to other entries in SEARCH leave the held entry 0 as it was, and read nothing
  task automatic test_other_entry_writes();
    int          entries [4];
    logic [63:0] fresh;
    int          start;
    int          turn;
    begin_test("writes to other entries in SEARCH");
    polling = 1'b0;
    entries = '{1, int'($urandom_range(2, 126)), 64, 127};
    auto_search = 1'b0;
    restart(8, 14, 1);
    wait_cycles(SEARCH_MARGIN);
    foreach (entries[k]) begin
      fresh = other_entry(pilot[0]);
      turn = int'($urandom_range(3));
      start = upcoming + 8;
      placed[start - 3] = word_of(fresh, turn);
      placed[start - 2] = word_of(fresh, (turn + 1) % 4);
      write_entry_at(entries[k], fresh, start);
      wait_cycles(8);
      if (origin !== 7'd0) begin
        fail($sformatf("a word matching entry %0d taken in the search", entries[k]));
      end
    end
    start = upcoming + 8;
    turn = int'($urandom_range(3));
    placed[start - 2] = word_of(pilot[0], turn);
    write_entry_at(int'($urandom_range(1, 127)), other_entry(pilot[0]), start);
    wait_cycles(8);
    expect_origin("entry 0 compared at the third edge after a write to another entry", start - 2);
    lock(turn);
    expect_status("lock after the writes", 1, turn, 28, 0, 0);
    auto_search = 1'b1;
    end_test();
  endtask

  // One write to entry 0 that starts at edge start, with a clear or a core reset before the edge
  // first. A word that matches the old entry is written at first and one that matches the new entry
  // at first + 1, and the second is taken. Entry 0 is read at first, or at the edge after a later
  // write, because the read of first holds the write back.
  task automatic write_around_clear(input string label, input int start, input int first);
    logic [63:0] earlier;
    logic [63:0] fresh;
    int          turn;
    earlier = pilot[0];
    fresh = other_entry(earlier);
    turn = int'($urandom_range(3));
    placed[first] = word_of(earlier, turn);
    placed[first + 1] = word_of(fresh, (turn + 1) % 4);
    pilot[0] = fresh;
    store_from = start;
    store_access(1'b1, 0, 1'b0);
    store_from = 0;
    while (upcoming <= first + DECISION_DELAY + 2) begin
      settle();
    end
    if (clear_edge != first - 1) begin
      fail($sformatf("bench: %s: last clear at edge %0d, planned for %0d", label, clear_edge, first - 1));
    end
    if (write_edge < first && fetch_edge != first) begin
      fail($sformatf("%s: entry 0 written at edge %0d and last read at %0d, expected %0d", label,
                     write_edge - first, fetch_edge - first, 0));
    end
    if (write_edge >= first && fetch_edge != write_edge + 1) begin
      fail($sformatf("%s: entry 0 written at edge %0d and last read at %0d, expected %0d", label,
                     write_edge - first, fetch_edge - first, write_edge + 1 - first));
    end
    expect_origin($sformatf("%s, write at edge %0d of the first without a clear", label, write_edge - first),
                  first + 1);
    lock((turn + 1) % 4);
  endtask

  // Entry 0 written with the write started at every edge from 3 before a clear to 3 after it, then
  // from 1 before the end of a core reset to 3 after it. The link starts no access during a core
  // reset, so the first writes there land in the clear that follows it.
  task automatic test_zero_write_in_clear();
    begin_test("entry 0 written during a clear or a core reset");
    polling = 1'b0;
    auto_search = 1'b0;
    for (int offset = -3; offset < CLEAR_CYCLES + 3; offset++) begin
      restart(8, 14, 1);
      wait_cycles(SEARCH_MARGIN);
      clear_from = upcoming + 8;
      clear_until = clear_from + CLEAR_CYCLES;
      write_around_clear("clear", clear_from + offset, clear_until);
    end
    for (int offset = -1; offset <= 3; offset++) begin
      restart(8, 14, 1);
      wait_cycles(SEARCH_MARGIN);
      reset_from = upcoming + 8;
      reset_until = reset_from + RESET_CYCLES;
      write_around_clear("core reset", reset_until + offset, reset_until + 2);
    end
    auto_search = 1'b1;
    end_test();
  endtask

  // The root gate shut with the core idle in SEARCH and entry 0 written. The store, the read of
  // entry 0 and the held entry run on clk. The gate then opens with a clear of CLEAR_CYCLES, as
  // at an enable, and a word that matches the new entry is taken after one that matches the old.
  task automatic test_zero_write_stopped();
    logic [63:0] earlier;
    logic [63:0] fresh;
    int          start;
    int          first;
    int          turn;
    int          edges;
    begin_test("entry 0 written with the core clock stopped");
    polling = 1'b0;
    auto_search = 1'b0;
    for (int round = 0; round < 3; round++) begin
      restart(8, 14, 1);
      stream_on = 1'b0;
      wait_cycles(SEARCH_MARGIN);
      stop_from = upcoming + 2;
      stop_until = 32'h7FFF_FFFF;
      wait_cycles(4);
      edges = core_edges;

      earlier = pilot[0];
      fresh = other_entry(earlier);
      start = upcoming + 2 + 5 * round;
      write_entry_at(0, fresh, start);
      wait_cycles(4);
      if (fetch_edge != start + 2) begin
        fail($sformatf("entry 0 written at edge %0d with the core clock stopped, read at %0d", start + 1,
                       fetch_edge));
      end
      if (u_checker.entry_zero !== fresh || u_checker.entry_zero_ready !== 1'b1) begin
        fail("the held entry 0 is not the written one with the core clock stopped");
      end
      if (core_edges != edges) begin
        fail("bench: the core clock ran while stopped");
      end

      // Enable
      wait_cycles(int'($urandom_range(0, 20)));
      turn = int'($urandom_range(3));
      clear_from = upcoming + 4;
      clear_until = clear_from + CLEAR_CYCLES;
      stop_until = clear_from;
      first = clear_until;
      placed[first] = word_of(earlier, turn);
      placed[first + 1] = word_of(fresh, (turn + 1) % 4);
      while (upcoming < clear_from) begin
        settle();
      end
      stream_on = 1'b1;
      while (upcoming <= first + DECISION_DELAY + 2) begin
        settle();
      end
      if (core_edges == edges) begin
        fail("bench: the core clock did not restart");
      end
      expect_origin("word that matches the new entry after the enable", first + 1);
      lock((turn + 1) % 4);
    end
    auto_search = 1'b1;
    end_test();
  endtask

  // MAIN
  initial begin
    int rounds;
    bit saturate;
    int covers [$];
    string cover_names [$];
    int missing;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 8;
    end
    saturate = !$test$plusargs("short");
    void'($urandom(seed));
    foreach (field_errors[f]) begin
      field_errors[f] = 0;
    end
    for (int k = 0; k < 128; k++) begin
      pilot[k] = {pilot_symbol(), pilot_symbol()};
    end

    // Core reset from the start state, then the pilot store
    settle();
    wait_cycles(RESET_CYCLES + 4);
    if (!checking || $isunknown({locked, pending_turn, best_count, origin, access_done})) begin
      fail("checker outputs unknown after the core reset");
    end
    for (int k = 0; k < 128; k++) begin
      store_access(1'b1, k, 1'b0);
    end
    for (int k = 0; k < 8; k++) begin
      store_access(1'b0, int'($urandom_range(127)), 1'($urandom));
    end
    store_access(1'b0, 0, 1'b0);
    store_access(1'b0, 0, 1'b1);

    stream_on = 1'b1;
    polling = 1'b1;
    test_definitions();
    test_miss_limits();
    test_clear_from_locked();
    test_clear_meets_count();
    test_read_meets_change();
    test_core_reset();
    test_read_clears();
    test_other_accesses();
    test_reads_every_cycle();
    test_reset_meets_read();
    test_zero_write_search();
    test_zero_write_locked();
    test_other_entry_writes();
    test_zero_write_in_clear();
    test_zero_write_stopped();
    test_random(rounds);
    if (saturate) begin
      test_saturation();
    end
    wait_cycles(20);

    foreach (summary[k]) begin
      $display("%s", summary[k]);
    end
    foreach (field_errors[f]) begin
      if (field_errors[f] != 0) begin
        $display("MISMATCH %s %0d", field_names[f], field_errors[f]);
      end
    end

    // Coverage of the rules; a count of 0 means a test did not reach its case
    covers = '{cover_slip, cover_loss, cover_same_turn, cover_new_turn_entry, cover_below_locked,
               cover_test_fail, cover_never_lose, cover_clear_from_locked, cover_clear_meets_slip,
               cover_clear_meets_loss, cover_reset_with_counts, cover_read_meets_slip, cover_read_meets_loss,
               cover_read_at_change, cover_held_at_change, cover_clear_at_read, cover_other_unread,
               cover_reset_cuts_read, cover_read_before_reset, cover_zero_write_search, cover_zero_write_locked,
               cover_fetch_waited, cover_zero_write_clear, cover_zero_write_stopped};
    cover_names = '{"slip", "loss", "same_turn", "new_turn_entry", "below_locked", "test_fail", "never_lose",
                    "clear_from_locked", "clear_meets_slip", "clear_meets_loss", "reset_with_counts",
                    "read_meets_slip", "read_meets_loss", "read_at_change", "held_at_change", "clear_at_read",
                    "other_unread", "reset_cuts_read", "read_before_reset", "zero_write_search", "zero_write_locked",
                    "fetch_waited", "zero_write_clear", "zero_write_stopped"};
    if (saturate) begin
      covers.push_back(cover_slip_saturated);
      covers.push_back(cover_loss_saturated);
      covers.push_back(cover_interval_saturated);
      cover_names.push_back("slip_saturated");
      cover_names.push_back("loss_saturated");
      cover_names.push_back("interval_saturated");
    end
    missing = 0;
    foreach (covers[k]) begin
      $display("COVER %s %0d", cover_names[k], covers[k]);
      missing += int'(covers[k] == 0);
    end
    if (missing != 0) begin
      fail($sformatf("%0d cases never reached", missing));
    end

    $display("cycles %0d", upcoming);
    if (errors == 0) begin
      $display("PASS seed %0d", seed);
    end else begin
      $display("FAIL seed %0d: %0d errors", seed, errors);
    end
    $finish;
  end

  initial begin
    #(64'd1_000_000_000);
    $display("FAIL seed %0d: time limit", seed);
    $finish;
  end

endmodule
