module cpr_copy_probe
  import cpr_pkg::*;
(
  input logic      clk,
  input logic      core_reset,
  input logic      port_open,
  input logic      span_boundary,
  input logic      set_ack,
  input settings_t set_data,
  input settings_t active
);

  // COPY TIMING
  // A copy acknowledged by the core becomes active at once while the port is closed, and otherwise
  // at the edge after the next span boundary. One taken in the cycle of a boundary waits for the
  // following one, and one taken while another waits replaces it.
  bit        waiting         = 1'b0;
  bit        applies         = 1'b0;
  bit        ack_before      = 1'b0;
  bit        boundary_before = 1'b0;
  bit        applied_before  = 1'b0;
  settings_t copy_value;
  settings_t active_before;

  initial
    cpr_tb_probes::bound = 1'b1;

  always @*
    cpr_tb_probes::boundary = port_open && span_boundary;

  function automatic void fail(string why);
    $display("BENCH FAIL copy timing: %s", why);
    $fatal(1, "%s", why);
  endfunction

  always @(negedge clk) begin
    if (core_reset) begin
      waiting       = 1'b0;
      applies       = 1'b0;
      ack_before    = set_ack;
      active_before = active;
    end
    else begin
      if (applies && active !== copy_value)
        fail($sformatf("active settings %h after a span boundary, expected %h", active, copy_value));
      if (!applies && active !== active_before)
        fail($sformatf("active settings change from %h to %h without a span boundary at %0t", active_before,
                       active, $time));

      if (set_ack && !ack_before) begin
        cpr_tb_probes::copies_taken++;
        if (waiting)
          cpr_tb_probes::copies_replaced++;
        if (boundary_before)
          cpr_tb_probes::copies_at_boundary++;
        if (boundary_before && applied_before)
          cpr_tb_probes::copies_behind_one++;
        waiting    = 1'b1;
        copy_value = set_data;
      end

      applies = waiting && (!port_open || span_boundary);
      if (applies)
        waiting = 1'b0;
      applied_before  = applies;
      boundary_before = port_open && span_boundary;
      ack_before      = set_ack;
      active_before   = active;
    end
  end

endmodule

// Pilot-store accesses held back by a checker read
module cpr_store_probe (
  input logic clk,
  input logic access_pending,
  input logic checker_read
);

  bit held = 1'b0;

  always @(negedge clk) begin
    if (access_pending && checker_read && !held) begin
      cpr_tb_probes::accesses_held++;
      held = 1'b1;
    end
    if (!access_pending)
      held = 1'b0;
  end

endmodule

// STATUS reads at the pilot checker. Edges are counted as the bench counts its cycles, so that
// edge N is the rising clk edge after which the bench's cycle is N.
module cpr_status_probe (
  input logic clk,
  input logic core_reset,
  input logic access_start,
  input logic access_status,
  input logic access_done,
  input logic count_last,
  input logic decided,
  input logic slip,
  input logic loss
);

  int edges = 0;
  int recent [$];                                  // sample edges of the last few reads

  always @(posedge clk)
    edges <= edges + 1;

  function automatic void fail(string why);
    $display("BENCH FAIL status probe: %s", why);
    $fatal(1, "%s", why);
  endfunction

  function automatic void count_offset(int offset);
    if (offset >= -4 && offset <= 4)
      cpr_tb_probes::change_samples[offset + 4]++;
  endfunction

  always @(negedge clk) begin
    if (core_reset !== 1'b1) begin
      if (count_last) begin
        cpr_tb_probes::decisions++;
        cpr_tb_probes::decision_edge = edges + 1;
      end

      // The decision of the edge before changed a count
      if (decided && (slip || loss)) begin
        cpr_tb_probes::change_edge = edges;
        foreach (recent[k])
          count_offset(recent[k] - edges);
      end

      if (access_start && access_status) begin
        cpr_tb_probes::status_start_cycle = edges;
        cpr_tb_probes::status_starts++;
        if (count_last)
          cpr_tb_probes::held_start_edge = edges + 1;
      end

      if (access_done && access_status) begin
        if (decided)
          fail($sformatf("a STATUS read samples at edge %0d, where the counts take a decision", edges + 1));
        cpr_tb_probes::status_samples++;
        cpr_tb_probes::status_sample_edge = edges + 1;
        if (cpr_tb_probes::held_start_edge == edges - 1)
          cpr_tb_probes::held_samples++;
        if (edges + 1 - cpr_tb_probes::change_edge <= 4)
          count_offset(edges + 1 - cpr_tb_probes::change_edge);
        recent.push_back(edges + 1);
        if (recent.size() > 4)
          void'(recent.pop_front());
      end
    end
  end

  // A held read at a decision that changes a count: its start edge is the decision edge.
  always @(negedge clk)
    if (core_reset !== 1'b1 && decided && (slip || loss) && cpr_tb_probes::held_start_edge == edges)
      cpr_tb_probes::held_at_change++;

endmodule

// BINDINGS
bind cpr cpr_copy_probe u_copy_probe (.*);
bind cpr_checker cpr_store_probe u_store_probe (.*);
bind cpr_checker cpr_status_probe u_status_probe (.*);
