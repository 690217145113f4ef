// Pilot store, span search, lock and quarter-turn decision.
module cpr_checker import cpr_pkg::*; (
  input  logic                    clk,
  input  logic                    clk_core,
  input  logic                    clear,
  input  logic                    core_reset,
  input  logic                    scan_en,
  input  logic [SPACING_BITS-1:0] pilot_spacing,
  input  logic [COUNT_BITS-1:0]   lock_threshold,
  input  logic [MISS_BITS-1:0]    miss_limit,
  input  logic                    wr_valid,
  input  logic [6:0]              wr_addr,
  input  logic                    dec_valid,
  input  logic [2*4*DEC_BITS-1:0] dec,
  output logic [6:0]              origin,
  output logic [1:0]              pending_turn,
  output logic                    locked,
  output logic [COUNT_BITS-1:0]   best_count,
  input  logic                    access_start,
  input  logic                    access_write,
  input  logic                    access_status,
  input  logic [6:0]              access_entry,
  input  logic                    access_high,
  input  logic [63:0]             access_wdata,
  output logic                    access_done,
  output logic [31:0]             access_rdata
);

  localparam int TAG_STAGES = 6;       // write edge up to the edge that loads the decision register

  typedef enum logic [1:0] {
    SEARCH = 2'd0,
    ARMED  = 2'd1,
    TEST   = 2'd2,
    LOCKED = 2'd3
  } state_t;

  // Carry-free test of a + b == 0 (mod 256): bit i of the sum is 0 exactly when the carry
  // into it, a[i-1] | b[i-1] once the lower bits sum to 0, equals a[i] ^ b[i].
  function automatic logic sums_to_zero(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] carry;
    carry = {a[6:0] | b[6:0], 1'b0};
    return (a ^ b ^ carry) == 8'd0;
  endfunction

  // Turns t (bit t) under which j^t times the decision equals the pilot on both polarizations.
  function automatic logic [3:0] turn_matches(input logic [4*DEC_BITS-1:0] decision, input logic [31:0] pilot);
    logic [7:0] dxi;
    logic [7:0] dxq;
    logic [7:0] dyi;
    logic [7:0] dyq;
    logic [7:0] pxi;
    logic [7:0] pxq;
    logic [7:0] pyi;
    logic [7:0] pyq;
    logic [3:0] result;
    dxi = {{(8-DEC_BITS){decision[4*DEC_BITS-1]}}, decision[3*DEC_BITS +: DEC_BITS]};
    dxq = {{(8-DEC_BITS){decision[3*DEC_BITS-1]}}, decision[2*DEC_BITS +: DEC_BITS]};
    dyi = {{(8-DEC_BITS){decision[2*DEC_BITS-1]}}, decision[DEC_BITS +: DEC_BITS]};
    dyq = {{(8-DEC_BITS){decision[DEC_BITS-1]}}, decision[0 +: DEC_BITS]};
    pxi = pilot[31:24];
    pxq = pilot[23:16];
    pyi = pilot[15:8];
    pyq = pilot[7:0];
    // A pilot coordinate of -128 would need a decision of +128, which never occurs.
    result[0] = (dxi == pxi) && (dxq == pxq) && (dyi == pyi) && (dyq == pyq);
    result[1] = sums_to_zero(dxq, pxi) && (dxi == pxq) && sums_to_zero(dyq, pyi) && (dyi == pyq);
    result[2] = sums_to_zero(dxi, pxi) && sums_to_zero(dxq, pxq) && sums_to_zero(dyi, pyi) && sums_to_zero(dyq, pyq);
    result[3] = (dxq == pxi) && sums_to_zero(dxi, pxq) && (dyq == pyi) && sums_to_zero(dyi, pyq);
    return result;
  endfunction

  state_t state;
  logic [MISS_BITS-1:0] miss_count;
  logic [7:0] slip_count;
  logic [7:0] loss_count;

  // WORD TAGS AT THE WRITE EDGE
  logic [6:0] span_word;
  logic       at_origin;
  logic       pilot_word;
  logic       counted;
  logic       word_taken;
  logic       pilot_read;
  logic [SPACING_BITS-1:0] since_pilot;     // span words since the last pilot word
  logic [6:0] next_span_word;

  // The span word counts from the last word written at the origin. It is wrong only
  // between an origin move and the next word at the origin, while nothing is counted.
  assign span_word  = at_origin ? 7'd0 : next_span_word;
  assign at_origin  = (wr_addr == origin);
  // Written so that only the origin compare lies between the registers and the store gate.
  assign pilot_word = at_origin
                   || ((next_span_word <= 7'(LAST_PILOT_WORD))
                       && ((pilot_spacing <= 7'd1) || (since_pilot == pilot_spacing)));
  assign counted    = (state == TEST) || (state == LOCKED) || ((state == ARMED) && at_origin);
  assign word_taken = wr_valid && !clear;
  assign pilot_read = word_taken && counted && pilot_word;

  // Tag pipeline, one stage a cycle, so that stage TAG_STAGES-1 meets the decision.
  logic [TAG_STAGES-1:0] tag_valid;
  logic [TAG_STAGES-1:0] tag_pilot;          // a counted pilot word
  logic [TAG_STAGES-1:0] tag_first;          // span word 0
  logic [TAG_STAGES-1:0] tag_last;           // span word 111 of a counted span
  logic [6:0]            tag_addr [TAG_STAGES];

  // Compare stage
  logic       match_valid;
  logic       match_pilot;
  logic       match_first;
  logic       match_last;
  logic       match_found;                   // both decisions match entry 0 in SEARCH
  logic [6:0] match_addr;
  logic [3:0] match_low;
  logic [3:0] match_high;

  // Count stage
  logic       count_valid;
  logic       count_last;
  logic       count_found;
  logic [6:0] count_addr;
  logic [COUNT_BITS-1:0] turn_count [4];

  // Pilot store side
  logic [63:0] store_rdata;
  logic [63:0] store_data;                   // read register of the pilot store
  logic [63:0] entry_zero;
  logic        entry_zero_ready;
  logic        fetch_pending;
  logic        fetch_issue;
  logic        fetch_loaded;
  logic        checker_read;
  logic        access_pending;
  logic        access_issue;
  logic        access_issued;
  logic        store_read_done;
  logic        status_wait;                  // a STATUS read held over a span decision
  logic        enter_search;
  logic [63:0] pilot_delay [1:TAG_STAGES-1]; // pilots by tag stage
  logic [63:0] pilot_aligned;

  // CLOCK GATES
  logic tag_clk;
  logic fsm_clk;
  logic count_clk;
  logic [TAG_STAGES-1:2] pilot_clk;
  logic store_clk;
  logic store_data_clk;
  logic entry_zero_clk;
  logic decided;
  logic counts_clk;
  logic status_read;                         // a STATUS read samples the counts at this edge

  cpr_clock_gate u_gate_tag (
    .clk         (clk_core),
    .enable      (wr_valid || (|tag_valid) || match_valid || count_valid || clear),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  cpr_clock_gate u_gate_fsm (
    .clk         (clk_core),
    .enable      ((wr_valid && (state == ARMED)) || count_last || count_found || clear),
    .test_enable (scan_en),
    .gated_clk   (fsm_clk)
  );

  cpr_clock_gate u_gate_counts (
    .clk         (clk_core),
    .enable      (count_last || decided || clear || status_read),
    .test_enable (scan_en),
    .gated_clk   (counts_clk)
  );

  cpr_clock_gate u_gate_count (
    .clk         (clk_core),
    .enable      (match_pilot || clear),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  for (genvar k = 2; k < TAG_STAGES; k++) begin : g_pilot_gate
    cpr_clock_gate u_gate_pilot (
      .clk         (clk_core),
      .enable      (tag_pilot[k-1] || clear),
      .test_enable (scan_en),
      .gated_clk   (pilot_clk[k])
    );
  end

  cpr_clock_gate u_gate_store (
    .clk         (clk),
    .enable      (checker_read || access_pending),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  cpr_clock_gate u_gate_store_data (
    .clk         (clk),
    .enable      (store_read_done || core_reset),
    .test_enable (scan_en),
    .gated_clk   (store_data_clk)
  );

  cpr_clock_gate u_gate_entry_zero (
    .clk         (clk),
    .enable      (fetch_loaded || core_reset),
    .test_enable (scan_en),
    .gated_clk   (entry_zero_clk)
  );

  // TAG PIPELINE
  always_ff @(posedge tag_clk) begin
    tag_valid[0] <= word_taken;
    tag_pilot[0] <= pilot_read;
    tag_first[0] <= at_origin;
    tag_last[0]  <= word_taken && counted && (span_word == 7'(LAST_PILOT_WORD));
    tag_addr[0]  <= wr_addr;
    for (int k = 1; k < TAG_STAGES; k++) begin
      tag_valid[k] <= tag_valid[k-1] && !clear;
      tag_pilot[k] <= tag_pilot[k-1] && !clear;
      tag_first[k] <= tag_first[k-1];
      tag_last[k]  <= tag_last[k-1] && !clear;
      tag_addr[k]  <= tag_addr[k-1];
    end
    if (word_taken) begin
      since_pilot    <= pilot_word ? SPACING_BITS'(1) : since_pilot + SPACING_BITS'(1);
      next_span_word <= span_word + 7'd1;
    end
  end

  // PILOT ALIGNMENT
  // The pilot of a word is read at its write edge and waits here for the word's decision.
  assign pilot_delay[1] = store_data;

  for (genvar k = 2; k < TAG_STAGES; k++) begin : g_pilot_delay
    logic [63:0] pilot;

    always_ff @(posedge pilot_clk[k]) begin
      pilot <= pilot_delay[k-1];
    end

    assign pilot_delay[k] = pilot;
  end

  assign pilot_aligned = pilot_delay[TAG_STAGES-1];

  // COMPARE
  logic [3:0] pilot_low;
  logic [3:0] pilot_high;
  logic [3:0] zero_low;
  logic [3:0] zero_high;
  logic       zero_found;

  assign pilot_low  = turn_matches(dec[0 +: 4*DEC_BITS], pilot_aligned[31:0]);
  assign pilot_high = turn_matches(dec[4*DEC_BITS +: 4*DEC_BITS], pilot_aligned[63:32]);
  assign zero_low   = turn_matches(dec[0 +: 4*DEC_BITS], entry_zero[31:0]);
  assign zero_high  = turn_matches(dec[4*DEC_BITS +: 4*DEC_BITS], entry_zero[63:32]);
  assign zero_found = tag_valid[TAG_STAGES-1] && (state == SEARCH) && entry_zero_ready && (|(zero_low & zero_high));

  always_ff @(posedge tag_clk) begin
    match_valid <= tag_valid[TAG_STAGES-1] && !clear;
    match_pilot <= tag_pilot[TAG_STAGES-1] && !clear;
    match_first <= tag_first[TAG_STAGES-1];
    match_last  <= tag_last[TAG_STAGES-1] && !clear;
    match_found <= zero_found && !clear;
    match_addr  <= tag_addr[TAG_STAGES-1];
    match_low   <= pilot_low;
    match_high  <= pilot_high;
  end

  // COUNT
  always_ff @(posedge count_clk) begin
    for (int t = 0; t < 4; t++) begin
      if (clear) begin
        turn_count[t] <= '0;
      end else begin
        turn_count[t] <= (match_first ? COUNT_BITS'(0) : turn_count[t])
                       + COUNT_BITS'(match_low[t]) + COUNT_BITS'(match_high[t]);
      end
    end
  end

  always_ff @(posedge tag_clk) begin
    count_valid <= match_valid && !clear;
    count_last  <= match_last && !clear;
    count_found <= match_found && !clear;
    count_addr  <= match_addr;
  end

  // SPAN DECISION
  // Turn t is best when no lower turn reaches its count and no higher turn exceeds it.
  logic       reached;
  logic [1:0] best_turn;
  logic [COUNT_BITS-1:0] best_value;
  logic       ge01;
  logic       ge02;
  logic       ge03;
  logic       ge12;
  logic       ge13;
  logic       ge23;
  logic [MISS_BITS-1:0] miss_next;
  logic       miss_out;

  assign ge01 = turn_count[0] >= turn_count[1];
  assign ge02 = turn_count[0] >= turn_count[2];
  assign ge03 = turn_count[0] >= turn_count[3];
  assign ge12 = turn_count[1] >= turn_count[2];
  assign ge13 = turn_count[1] >= turn_count[3];
  assign ge23 = turn_count[2] >= turn_count[3];

  always_comb begin
    if (ge01 && ge02 && ge03) begin
      best_turn = 2'd0;
    end else if (!ge01 && ge12 && ge13) begin
      best_turn = 2'd1;
    end else if (!ge02 && !ge12 && ge23) begin
      best_turn = 2'd2;
    end else begin
      best_turn = 2'd3;
    end
  end

  assign best_value = turn_count[best_turn];
  assign reached = (turn_count[0] >= lock_threshold) || (turn_count[1] >= lock_threshold)
                || (turn_count[2] >= lock_threshold) || (turn_count[3] >= lock_threshold);
  assign miss_next = (miss_count == '1) ? miss_count : miss_count + MISS_BITS'(1);
  assign miss_out = (miss_limit != '0) && (miss_next >= miss_limit);
  assign enter_search = count_last && !reached && !clear
                     && ((state == TEST) || ((state == LOCKED) && miss_out));

  // STATE
  always_ff @(posedge fsm_clk) begin
    if (clear) begin
      state        <= SEARCH;
      origin       <= 7'd0;
      pending_turn <= 2'd0;
      miss_count   <= '0;
      best_count   <= '0;
    end else if ((state == ARMED) && word_taken && at_origin) begin
      state <= TEST;
    end else if (count_last && ((state == TEST) || (state == LOCKED))) begin
      best_count <= best_value;
      if (reached) begin
        state        <= LOCKED;
        pending_turn <= best_turn;
        miss_count   <= '0;
      end else if (state == TEST) begin
        state <= SEARCH;
      end else begin
        miss_count <= miss_next;
        if (miss_out) begin
          state <= SEARCH;
        end
      end
    end else if (count_found && (state == SEARCH)) begin
      state  <= ARMED;
      origin <= count_addr;
    end
  end

  assign locked = (state == LOCKED);

  // STATUS COUNTS
  // The decision path to the state and the pending turn leaves no time for a compare behind
  // it, so the counts take a span decision one cycle later, from the turn and the lock held
  // across it. A STATUS read waits that cycle, so that it never returns a decision without
  // its count.
  logic [1:0] decided_turn;
  logic       decided_locked;
  logic       slip;
  logic       loss;

  assign slip = decided && decided_locked && (state == LOCKED) && (pending_turn != decided_turn);
  assign loss = decided && decided_locked && (state == SEARCH);

  always_ff @(posedge counts_clk) begin
    decided        <= count_last && !clear;
    decided_turn   <= pending_turn;
    decided_locked <= (state == LOCKED) && !clear;
    if (clear || status_read) begin
      slip_count <= '0;
      loss_count <= '0;
    end else begin
      if (slip && (slip_count != 8'hFF)) begin
        slip_count <= slip_count + 8'd1;
      end
      if (loss && (loss_count != 8'hFF)) begin
        loss_count <= loss_count + 8'd1;
      end
    end
  end

  // PILOT STORE
  // Checker reads win. Entry 0 is fetched on the always-on clock, so that a fetch still
  // finishes when the root gate shuts right after a clear. On a return to SEARCH the held
  // entry serves until the new read lands two cycles later, because the span decision here
  // comes two cycles after the compare edge and the search must start two cycles after it.
  logic       store_write;
  logic       zero_written;                  // entry 0 is read again after a write
  logic [6:0] store_addr;

  assign fetch_issue  = fetch_pending && !clear && !core_reset && !pilot_read;
  assign checker_read = pilot_read || fetch_issue;
  assign access_issue = access_pending && !checker_read && !core_reset;
  assign store_write  = access_issue && access_write;
  assign zero_written = store_write && (access_entry == 7'd0);

  always_comb begin
    if (pilot_read) begin
      store_addr = span_word;
    end else if (fetch_issue) begin
      store_addr = 7'd0;
    end else begin
      store_addr = access_entry;
    end
  end

  cpr_ram_1p_128x64 u_pilot_store (
    .clk        (store_clk),
    .enable     (checker_read || access_issue),
    .write      (store_write),
    .addr       (store_addr),
    .write_data (access_wdata),
    .read_data  (store_rdata)
  );

  always_ff @(posedge store_data_clk) begin
    store_data <= store_rdata;
  end

  always_ff @(posedge entry_zero_clk) begin
    entry_zero <= store_rdata;
  end

  assign status_read = access_done && access_status;

  // ACCESS AND FETCH CONTROL
  always_ff @(posedge clk) begin
    if (core_reset) begin
      access_pending   <= 1'b0;
      access_issued    <= 1'b0;
      access_done      <= 1'b0;
      status_wait      <= 1'b0;
      store_read_done  <= 1'b0;
      fetch_pending    <= 1'b1;
      fetch_loaded     <= 1'b0;
      entry_zero_ready <= 1'b0;
    end else begin
      if (access_start && !access_status) begin
        access_pending <= 1'b1;
      end else if (access_issue) begin
        access_pending <= 1'b0;
      end
      access_issued   <= access_issue;
      status_wait     <= access_start && access_status && count_last;
      access_done     <= access_issued || (access_start && access_status && !count_last) || status_wait;
      store_read_done <= (checker_read || access_issue) && !store_write;
      if (clear || enter_search || zero_written) begin
        fetch_pending <= 1'b1;
      end else if (fetch_issue) begin
        fetch_pending <= 1'b0;
      end
      fetch_loaded <= fetch_issue;
      if (clear) begin
        entry_zero_ready <= 1'b0;
      end else if (fetch_loaded) begin
        entry_zero_ready <= 1'b1;
      end
    end
  end

  always_comb begin
    if (access_status) begin
      access_rdata = {loss_count, slip_count, best_count, 5'd0, pending_turn, locked};
    end else if (access_high) begin
      access_rdata = store_data[63:32];
    end else begin
      access_rdata = store_data[31:0];
    end
  end

  // ASSERTIONS
  // They hold from the first reset on, since the start state is arbitrary.
`ifndef SYNTHESIS
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (core_reset) begin
      reset_seen <= 1'b1;
    end
  end

  decision_aligned: assert property (
    @(posedge clk_core) disable iff (clear !== 1'b0 || !reset_seen) !tag_valid[TAG_STAGES-1] || dec_valid
  );

  // A read that reaches the checker in the cycle of a decision is held one cycle, so a
  // sampling read and an increment never meet at one edge.
  no_count_at_read: assert property (
    @(posedge clk) disable iff (core_reset !== 1'b0 || !reset_seen) !(status_read && decided)
  );

  one_store_user: assert property (
    @(posedge clk) disable iff (core_reset !== 1'b0 || !reset_seen) !(pilot_read && (fetch_issue || access_issue))
  );
`endif

endmodule
