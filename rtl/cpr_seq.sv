// Always-on sequencer for the core reset, the root clock gate and the enable sequence.
module cpr_seq
  import cpr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic enable,
  input  logic settings_valid,
  output logic clk_core,
  output logic core_reset,
  output logic clear,
  output logic port_open,
  output logic out_open,
  output logic core_in_reset,
  output logic core_enabled
);

  localparam int CLEAR_CYCLES = 8;
  localparam int DRAIN_CYCLES = 3;                        // column and tile stages, one spare
  localparam int SEQUENCE_CYCLES = CLEAR_CYCLES + DRAIN_CYCLES;
  localparam int TIMER_BITS = $clog2(SEQUENCE_CYCLES);

  typedef enum logic [1:0] {
    IDLE,
    WAKE,
    RUN,
    SLEEP
  } state_t;

  // CORE RESET
  logic       rst_n_sync;
  logic [1:0] reset_stage;

  cpr_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_n_sync(rst_n_sync)
  );

  always_ff @(posedge clk) begin
    reset_stage <= {reset_stage[0], ~rst_n_sync};
  end

  assign core_reset = reset_stage[1];

  // ENABLE
  logic enable_sync;

  cpr_sync u_enable_sync (
    .clk(clk),
    .d  (enable),
    .q  (enable_sync)
  );

  // SEQUENCE
  state_t                state;
  logic [TIMER_BITS-1:0] count;
  logic                  root_open;
  logic                  clear_done;
  logic                  sequence_done;

  assign clear_done = count >= TIMER_BITS'(CLEAR_CYCLES - 1);
  assign sequence_done = count == TIMER_BITS'(SEQUENCE_CYCLES - 1);

  // The reset leaves the sequencer in SLEEP with the clear already served, so
  // that the root gate stays open until the clear has drained from the tiles.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= SLEEP;
      count <= TIMER_BITS'(CLEAR_CYCLES - 1);
      clear <= 1'b1;
      root_open <= 1'b1;
      port_open <= 1'b0;
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
      case (state)
        // The APB side holds its enable through a core reset, so an enable
        // waits for the settings copy that follows the reset: the clear loads
        // the loop from the active settings.
        IDLE: begin
          if (enable_sync && settings_valid) begin
            state <= WAKE;
            count <= '0;
            clear <= 1'b1;
            root_open <= 1'b1;
          end
        end
        WAKE: begin
          count <= count + 1'b1;
          if (clear_done) begin
            clear <= 1'b0;
          end
          if (sequence_done) begin
            count <= '0;
            if (enable_sync) begin
              state <= RUN;
            end else begin
              state <= SLEEP;
              clear <= 1'b1;
            end
          end
        end
        RUN: begin
          port_open <= settings_valid;
          if (!enable_sync) begin
            state <= SLEEP;
            count <= '0;
            clear <= 1'b1;
            port_open <= 1'b0;
          end
        end
        default: begin
          count <= count + 1'b1;
          if (clear_done) begin
            clear <= 1'b0;
          end
          if (sequence_done) begin
            state <= IDLE;
            root_open <= 1'b0;
          end
        end
      endcase
    end
  end

  assign out_open = port_open;
  assign core_enabled = port_open;

  // ROOT GATE
  cpr_clock_gate u_root_gate (
    .clk        (clk),
    .enable     (root_open),
    .test_enable(scan_en),
    .gated_clk  (clk_core)
  );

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

  idle_without_clear: assert property (@(posedge clk) disable iff (core_reset || !reset_seen)
    state == IDLE |-> !clear && !port_open && !out_open);
  clear_behind_open_gate: assert property (@(posedge clk) disable iff (core_reset || !reset_seen)
    clear |-> root_open);
  port_after_settings: assert property (@(posedge clk) disable iff (core_reset || !reset_seen)
    port_open |-> settings_valid && !clear && state == RUN);
  wake_after_settings: assert property (@(posedge clk) disable iff (core_reset || !reset_seen)
    state == WAKE |-> settings_valid);
`endif

endmodule
