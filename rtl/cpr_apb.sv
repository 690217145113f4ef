// APB3 registers and the pclk side of the settings copy and the access handshake.
module cpr_apb
  import cpr_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        scan_en,
  output logic        set_req,
  output settings_t   set_data,
  input  logic        set_ack,
  output logic        enable,
  input  logic        core_in_reset,
  input  logic        core_enabled,
  output logic        acc_req,
  output logic        acc_write,
  output logic        acc_status,
  output logic [6:0]  acc_entry,
  output logic        acc_high,
  output logic [63:0] acc_wdata,
  input  logic        acc_ack,
  input  logic [31:0] acc_rdata
);

  // ADDRESS MAP
  localparam logic [11:0] CTRL_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] INFO_ADDRESS = 12'h008;
  localparam logic [11:0] LOOP_GAIN_ADDRESS = 12'h010;
  localparam logic [11:0] LOOP_FREQ_ADDRESS = 12'h014;
  localparam logic [11:0] SLICER_ADDRESS = 12'h018;
  localparam logic [11:0] CHECKER_ADDRESS = 12'h01C;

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

  // Largest M with 4 M^2 <= radius_sq
  function automatic logic [CLIP_BITS-1:0] clip_bound(input logic [RADIUS_BITS-1:0] radius);
    logic [CLIP_BITS-1:0] bound;
    bound = '0;
    for (int m = 1; m < 2 ** CLIP_BITS; m++) begin
      if (int'(radius) >= 4 * m * m) begin
        bound = CLIP_BITS'(m);
      end
    end
    return bound;
  endfunction

  // APB RESET
  logic       rst_n_sync;
  logic [1:0] reset_stage;
  logic       reset;

  cpr_reset_sync u_reset_sync (
    .clk       (pclk),
    .rst_n     (presetn),
    .rst_n_sync(rst_n_sync)
  );

  always_ff @(posedge pclk) begin
    reset_stage <= {reset_stage[0], ~rst_n_sync};
  end

  assign reset = reset_stage[1];

  // SYNCHRONIZERS
  logic set_ack_sync;
  logic acc_ack_sync;
  logic core_in_reset_sync;
  logic core_enabled_sync;

  cpr_sync u_set_ack_sync (
    .clk(pclk),
    .d  (set_ack),
    .q  (set_ack_sync)
  );

  cpr_sync u_acc_ack_sync (
    .clk(pclk),
    .d  (acc_ack),
    .q  (acc_ack_sync)
  );

  cpr_sync u_core_in_reset_sync (
    .clk(pclk),
    .d  (core_in_reset),
    .q  (core_in_reset_sync)
  );

  cpr_sync u_core_enabled_sync (
    .clk(pclk),
    .d  (core_enabled),
    .q  (core_enabled_sync)
  );

  // DECODE
  logic hit_ctrl;
  logic hit_status;
  logic hit_info;
  logic hit_gain;
  logic hit_freq;
  logic hit_slicer;
  logic hit_checker;
  logic hit_pilot;
  logic address_error;
  logic core_access;

  assign hit_ctrl = paddr == CTRL_ADDRESS;
  assign hit_status = paddr == STATUS_ADDRESS;
  assign hit_info = paddr == INFO_ADDRESS;
  assign hit_gain = paddr == LOOP_GAIN_ADDRESS;
  assign hit_freq = paddr == LOOP_FREQ_ADDRESS;
  assign hit_slicer = paddr == SLICER_ADDRESS;
  assign hit_checker = paddr == CHECKER_ADDRESS;
  assign hit_pilot = paddr[11:10] == 2'b01 && paddr[1:0] == 2'b00;

  assign address_error = !(hit_ctrl || hit_status || hit_info || hit_gain || hit_freq
                           || hit_slicer || hit_checker || hit_pilot);

  // STATUS reads, pilot reads and pilot high-word writes go to the core
  assign core_access = (hit_status && !pwrite) || (hit_pilot && (!pwrite || paddr[2]));

  // TRANSFER PHASES
  logic core_wait;                                      // transfer waits for the core
  logic start;
  logic complete;
  logic write_done;

  assign start = psel && !pready && !core_wait;
  assign complete = psel && penable && pready;
  assign write_done = complete && pwrite;

  // REGISTERS
  logic        ctrl_enable;
  settings_t   settings;
  settings_t   settings_next;
  logic        settings_write;
  logic        settings_clk;
  logic        staging_write;
  logic        staging_clk;
  logic [31:0] staging;                                 // pilot low word

  assign settings_write = write_done && (hit_gain || hit_freq || hit_slicer || hit_checker);
  assign staging_write = write_done && hit_pilot && !paddr[2];

  always_comb begin
    settings_next = settings;
    if (settings_write && hit_gain) begin
      settings_next.kp_shift = pwdata[4:0];
      settings_next.ki_shift = pwdata[12:8];
    end
    if (settings_write && hit_freq) begin
      settings_next.init_freq = pwdata[23:0];
    end
    if (settings_write && hit_slicer) begin
      settings_next.inv_scale = pwdata[7:0];
      settings_next.radius_sq = pwdata[25:16];
    end
    if (settings_write && hit_checker) begin
      settings_next.pilot_spacing = pwdata[6:0];
      settings_next.lock_threshold = pwdata[15:8];
      settings_next.miss_limit = pwdata[19:16];
    end
    settings_next.clip_max = clip_bound(settings_next.radius_sq);
  end

  always_ff @(posedge pclk) begin
    if (reset) begin
      ctrl_enable <= 1'b0;
    end else if (write_done && hit_ctrl) begin
      ctrl_enable <= pwdata[0];
    end
  end

  cpr_clock_gate u_settings_gate (
    .clk        (pclk),
    .enable     (reset || settings_write),
    .test_enable(scan_en),
    .gated_clk  (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (reset) begin
      settings <= DEFAULT_SETTINGS;
    end else begin
      settings <= settings_next;
    end
  end

  cpr_clock_gate u_staging_gate (
    .clk        (pclk),
    .enable     (reset || staging_write),
    .test_enable(scan_en),
    .gated_clk  (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (reset) begin
      staging <= '0;
    end else begin
      staging <= pwdata;
    end
  end

  // SETTINGS COPY
  // A copy is due after a settings write, during and after a core reset and
  // after the APB reset. A settings write can launch its copy at once, with
  // the written value. Nothing is launched during the APB reset, so set_data
  // and the access fields hold while the core may still take a request that
  // the reset has just withdrawn.
  logic copy_due;
  logic copy_busy;
  logic copy_launch;
  logic copy_clk;

  assign copy_busy = set_req || set_ack_sync;
  assign copy_launch = (copy_due || settings_write) && !copy_busy && !core_in_reset_sync && !reset;

  always_ff @(posedge pclk) begin
    if (reset) begin
      copy_due <= 1'b1;
      set_req <= 1'b0;
    end else begin
      copy_due <= (copy_due || settings_write || core_in_reset_sync) && !copy_launch;
      if (core_in_reset_sync) begin
        set_req <= 1'b0;
      end else if (copy_launch) begin
        set_req <= 1'b1;
      end else if (set_ack_sync) begin
        set_req <= 1'b0;
      end
    end
  end

  cpr_clock_gate u_copy_gate (
    .clk        (pclk),
    .enable     (copy_launch),
    .test_enable(scan_en),
    .gated_clk  (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    set_data <= settings_next;
  end

  // ENABLE
  // A rise waits until no copy is due or in flight, so an enable never
  // overtakes the settings written before it. A fall passes at once to keep
  // the disable within its bound.
  always_ff @(posedge pclk) begin
    if (reset) begin
      enable <= 1'b0;
    end else if (!ctrl_enable) begin
      enable <= 1'b0;
    end else if (!copy_due && !copy_busy && !settings_write) begin
      enable <= 1'b1;
    end
  end

  // READ DATA
  logic [31:0] local_data;

  always_comb begin
    local_data = '0;
    if (hit_ctrl) begin
      local_data[0] = ctrl_enable;
    end
    if (hit_info) begin
      local_data[0] = core_in_reset_sync;
      local_data[1] = copy_due || copy_busy;
      local_data[2] = core_enabled_sync;
      local_data[15:8] = 8'(LANES);
    end
    if (hit_gain) begin
      local_data[4:0] = settings.kp_shift;
      local_data[12:8] = settings.ki_shift;
    end
    if (hit_freq) begin
      local_data[23:0] = settings.init_freq;
    end
    if (hit_slicer) begin
      local_data[7:0] = settings.inv_scale;
      local_data[25:16] = settings.radius_sq;
    end
    if (hit_checker) begin
      local_data[6:0] = settings.pilot_spacing;
      local_data[15:8] = settings.lock_threshold;
      local_data[19:16] = settings.miss_limit;
    end
  end

  // CORE ACCESS
  // A core access waits until the previous handshake has returned to zero and
  // no copy is due or in flight. A core reset seen before the acknowledge ends
  // the transfer with an error.
  logic acc_free;
  logic acc_launch;
  logic acc_clk;

  assign acc_free = !acc_req && !acc_ack_sync && !copy_due && !copy_busy;
  assign acc_launch = (start || core_wait) && core_access && !core_in_reset_sync && acc_free && !reset;

  always_ff @(posedge pclk) begin
    if (reset) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      core_wait <= 1'b0;
      acc_req <= 1'b0;
    end else if (complete) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else if (start && !core_access) begin
      pready <= 1'b1;
      pslverr <= address_error || (hit_status && core_in_reset_sync);
      prdata <= local_data;
    end else if (start || core_wait) begin
      if (acc_req && acc_ack_sync) begin
        pready <= 1'b1;
        prdata <= acc_rdata;
        core_wait <= 1'b0;
        acc_req <= 1'b0;
      end else if (core_in_reset_sync) begin
        pready <= 1'b1;
        pslverr <= 1'b1;
        prdata <= '0;
        core_wait <= 1'b0;
        acc_req <= 1'b0;
      end else begin
        core_wait <= 1'b1;
        if (acc_launch) begin
          acc_req <= 1'b1;
        end
      end
    end
  end

  cpr_clock_gate u_access_gate (
    .clk        (pclk),
    .enable     (acc_launch),
    .test_enable(scan_en),
    .gated_clk  (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_write <= pwrite;
    acc_status <= hit_status;
    acc_entry <= paddr[9:3];
    acc_high <= paddr[2];
    acc_wdata <= {pwdata, staging};
  end

  // ASSERTIONS
  // They hold from the first reset on, since the start state is arbitrary.
`ifndef SYNTHESIS
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge pclk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  copy_held: assert property (@(posedge pclk) disable iff (reset || !reset_seen)
    set_req && $past(set_req) |-> $stable(set_data));
  access_held: assert property (@(posedge pclk) disable iff (reset || !reset_seen)
    acc_req && $past(acc_req) |-> $stable({acc_write, acc_status, acc_entry, acc_high, acc_wdata}));
  enable_behind_copy: assert property (@(posedge pclk) disable iff (reset || !reset_seen)
    $rose(enable) |-> !$past(copy_due) && !$past(copy_busy));
`endif

endmodule
