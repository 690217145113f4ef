// Core side of the settings copy and the access handshake.
module cpr_link
  import cpr_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        set_req,
  input  settings_t   set_data,
  output logic        set_ack,
  input  logic        port_open,
  input  logic        span_boundary,
  output settings_t   active,
  output logic        active_loaded,    // active took a new value at the last edge
  output logic        settings_valid,
  input  logic        acc_req,
  input  logic        acc_write,
  input  logic        acc_status,
  input  logic [6:0]  acc_entry,
  input  logic        acc_high,
  input  logic [63:0] acc_wdata,
  output logic        acc_ack,
  output logic [31:0] acc_rdata,
  output logic        access_start,
  output logic        access_write,
  output logic        access_status,
  output logic [6:0]  access_entry,
  output logic        access_high,
  output logic [63:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // Reset values of LOOP_GAIN, LOOP_FREQ, SLICER and CHECKER
  localparam settings_t DEFAULT_SETTINGS = '{
    kp_shift:       SHIFT_BITS'(6),
    ki_shift:       SHIFT_BITS'(16),
    init_freq:      '0,
    inv_scale:      SCALE_BITS'(64),
    radius_sq:      RADIUS_BITS'(32),
    clip_max:       CLIP_BITS'(2),
    pilot_spacing:  SPACING_BITS'(8),
    lock_threshold: COUNT_BITS'(16),
    miss_limit:     MISS_BITS'(4)
  };

  // SETTINGS RECEIVER
  // A request is taken only after it has been seen low since the core reset
  // or since the last one, so a request left over from before a reset is
  // never taken twice.
  logic      set_req_sync;
  logic      set_armed;
  logic      set_accept;
  logic      pending;                                   // shadow not yet active
  logic      apply;
  logic      shadow_clk;
  logic      active_clk;
  settings_t shadow;

  cpr_sync u_set_req_sync (
    .clk(clk),
    .d  (set_req),
    .q  (set_req_sync)
  );

  assign set_accept = set_req_sync && set_armed;
  assign apply = pending && (!port_open || span_boundary);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      set_ack <= 1'b0;
      set_armed <= 1'b0;
      pending <= 1'b0;
      settings_valid <= 1'b0;
    end else begin
      if (!set_req_sync) begin
        set_ack <= 1'b0;
        set_armed <= 1'b1;
      end
      if (set_accept) begin
        set_ack <= 1'b1;
        set_armed <= 1'b0;
        settings_valid <= 1'b1;
      end
      if (set_accept) begin
        pending <= 1'b1;
      end else if (apply) begin
        pending <= 1'b0;
      end
    end
  end

  cpr_clock_gate u_shadow_gate (
    .clk        (clk),
    .enable     (set_accept),
    .test_enable(scan_en),
    .gated_clk  (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= set_data;
  end

  cpr_clock_gate u_active_gate (
    .clk        (clk),
    .enable     (core_reset || apply),
    .test_enable(scan_en),
    .gated_clk  (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (core_reset) begin
      active <= DEFAULT_SETTINGS;
    end else begin
      active <= shadow;
    end
  end

  // Load pulse for the tiles' copies
  always_ff @(posedge clk) begin
    active_loaded <= core_reset || apply;
  end

  // ACCESS RECEIVER
  // A request that falls while the checker is busy is abandoned by the APB
  // side, so its result is dropped instead of acknowledged.
  logic acc_req_sync;
  logic acc_armed;
  logic acc_accept;
  logic busy;
  logic access_clk;
  logic result_clk;

  cpr_sync u_acc_req_sync (
    .clk(clk),
    .d  (acc_req),
    .q  (acc_req_sync)
  );

  assign acc_accept = acc_req_sync && acc_armed && !busy;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      acc_ack <= 1'b0;
      acc_armed <= 1'b0;
      busy <= 1'b0;
      access_start <= 1'b0;
    end else begin
      access_start <= acc_accept;
      if (!acc_req_sync) begin
        acc_ack <= 1'b0;
        acc_armed <= 1'b1;
      end
      if (acc_accept) begin
        busy <= 1'b1;
        acc_armed <= 1'b0;
      end
      if (busy && access_done) begin
        busy <= 1'b0;
        acc_ack <= acc_req_sync && !acc_armed;
      end
    end
  end

  cpr_clock_gate u_access_gate (
    .clk        (clk),
    .enable     (acc_accept),
    .test_enable(scan_en),
    .gated_clk  (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= acc_write;
    access_status <= acc_status;
    access_entry <= acc_entry;
    access_high <= acc_high;
    access_wdata <= acc_wdata;
  end

  cpr_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (busy && access_done),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    acc_rdata <= access_rdata;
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

  ack_only_after_request: assert property (@(posedge clk) disable iff (core_reset || !reset_seen)
    $rose(acc_ack) |-> $past(acc_req_sync) && !$past(acc_armed));
  one_access_at_a_time: assert property (@(posedge clk) disable iff (core_reset || !reset_seen)
    access_start |-> busy);
`endif

endmodule
