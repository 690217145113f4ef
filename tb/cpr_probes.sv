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

// BINDINGS
bind cpr cpr_copy_probe u_copy_probe (.*);
bind cpr_checker cpr_store_probe u_store_probe (.*);
