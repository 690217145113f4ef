// Top level of the carrier phase recovery block.
module cpr
  import cpr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic [STREAM_BITS-1:0] in_data,
  output logic                   out_valid,
  output logic [STREAM_BITS-1:0] out_data,
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic [11:0]            paddr,
  input  logic                   psel,
  input  logic                   penable,
  input  logic                   pwrite,
  input  logic [31:0]            pwdata,
  output logic [31:0]            prdata,
  output logic                   pready,
  output logic                   pslverr,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int ROWS = TILES / COLUMNS;
  localparam int DEC_WORD_BITS = LANES * 4 * DEC_BITS;
  localparam int PILOT_DEC_BITS = 2 * 4 * DEC_BITS;  // symbols 0 and 1 (tiles 0 and 1 at LANES = 1)
  localparam int CONTROL_TILE = COLUMNS * (ROWS - 1) + COLUMNS / 2;  // north row, below the control block

  // SEQUENCER
  logic clk_core;
  logic core_reset;
  logic clear;
  logic port_open;
  logic out_open;
  logic core_in_reset;
  logic core_enabled;
  logic enable;
  logic settings_valid;

  cpr_seq u_seq (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .enable         (enable),
    .settings_valid (settings_valid),
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .clear          (clear),
    .port_open      (port_open),
    .out_open       (out_open),
    .core_in_reset  (core_in_reset),
    .core_enabled   (core_enabled)
  );

  // APB REGISTERS
  logic        set_req;
  settings_t   set_data;
  logic        set_ack;
  logic        acc_req;
  logic        acc_write;
  logic        acc_status;
  logic [6:0]  acc_entry;
  logic        acc_high;
  logic [63:0] acc_wdata;
  logic        acc_ack;
  logic [31:0] acc_rdata;

  cpr_apb u_apb (
    .pclk          (pclk),
    .presetn       (presetn),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_en       (scan_en),
    .set_req       (set_req),
    .set_data      (set_data),
    .set_ack       (set_ack),
    .enable        (enable),
    .core_in_reset (core_in_reset),
    .core_enabled  (core_enabled),
    .acc_req       (acc_req),
    .acc_write     (acc_write),
    .acc_status    (acc_status),
    .acc_entry     (acc_entry),
    .acc_high      (acc_high),
    .acc_wdata     (acc_wdata),
    .acc_ack       (acc_ack),
    .acc_rdata     (acc_rdata)
  );

  // SETTINGS AND ACCESS RECEIVER
  settings_t   active;
  logic        active_loaded;
  logic        span_boundary;
  logic        access_start;
  logic        access_write;
  logic        access_status;
  logic [6:0]  access_entry;
  logic        access_high;
  logic [63:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  cpr_link u_link (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .set_req        (set_req),
    .set_data       (set_data),
    .set_ack        (set_ack),
    .port_open      (port_open),
    .span_boundary  (span_boundary),
    .active         (active),
    .active_loaded  (active_loaded),
    .settings_valid (settings_valid),
    .acc_req        (acc_req),
    .acc_write      (acc_write),
    .acc_status     (acc_status),
    .acc_entry      (acc_entry),
    .acc_high       (acc_high),
    .acc_wdata      (acc_wdata),
    .acc_ack        (acc_ack),
    .acc_rdata      (acc_rdata),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_status  (access_status),
    .access_entry   (access_entry),
    .access_high    (access_high),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  // CLEAR COPIES
  // Each unit here and each column below takes its own copy of the clear, placed next to its loads.
  logic loop_clear;
  logic reduce_clear;
  logic span_clear;
  logic checker_clear;

  always_ff @(posedge clk_core) begin
    loop_clear <= clear;
    reduce_clear <= clear;
    span_clear <= clear;
    checker_clear <= clear;
  end

  // LOOP START
  // The valid copies drop a word taken while the clear is still active, as the tiles do.
  logic word_take;
  logic word_taken;

  assign word_take = in_valid & port_open;

  always_ff @(posedge clk_core) begin
    word_taken <= word_take & ~loop_clear;
  end

  // CARRIER LOOP
  logic signed [TRIG_BITS-1:0] loop_cosine;
  logic signed [TRIG_BITS-1:0] loop_sine;
  logic                        error_valid;
  logic signed [ERR_BITS-1:0]  error;

  cpr_loop u_loop (
    .clk_core    (clk_core),
    .clear       (loop_clear),
    .scan_en     (scan_en),
    .word_taken  (word_taken),
    .kp_shift    (active.kp_shift),
    .ki_shift    (active.ki_shift),
    .init_freq   (active.init_freq),
    .error_valid (error_valid),
    .error       (error),
    .cosine      (loop_cosine),
    .sine        (loop_sine)
  );

  // TILE COLUMNS
  logic [TILES-1:0]               rot_valid;
  logic [STREAM_BITS-1:0]         rot_data;
  logic [TILES-1:0]               dec_valid;
  logic [TILES*DEC_WORD_BITS-1:0] dec;
  logic [TILES-1:0]               err_valid;
  logic [TILES*TILE_ERR_BITS-1:0] err;
  logic [COLUMNS-1:0]             north_clear;

  for (genvar c = 0; c < COLUMNS; c++) begin : column
    logic                                column_clear;
    logic                                strip_clear;
    logic                                word_valid;
    logic [ROWS-1:0][TILE_BITS-1:0]      word;
    logic [TRIG_BITS-1:0]                cosine;
    logic [TRIG_BITS-1:0]                sine;
    logic [ROWS:0][TILE_CHAINS-1:0]      chain;

    // clear, column stage
    // One copy serves the input register and the tiles, the other the column's part of the north strip.
    always_ff @(posedge clk_core) begin
      column_clear <= clear;
      strip_clear <= clear;
    end

    assign north_clear[c] = strip_clear;

    // register S
    always_ff @(posedge clk_core) begin
      word_valid <= word_take & ~column_clear;
    end

    // The word registers load on every cycle while the port is open. Gated by in_valid, the input
    // port's path ended on a gate clocked one tree level ahead of the registers and missed its
    // budget. The tiles' own input registers still load on valid words only. Each row has its own
    // gate, because the two rows' registers stand in different strips.
    for (genvar r = 0; r < ROWS; r++) begin : input_row
      logic                 input_clock;
      logic [TILE_BITS-1:0] row_word;

      cpr_clock_gate u_gate_input (
        .clk         (clk_core),
        .enable      (port_open),
        .test_enable (scan_en),
        .gated_clk   (input_clock)
      );

      always_ff @(posedge input_clock) begin
        row_word <= in_data[TILE_BITS*(COLUMNS*r+c) +: TILE_BITS];
      end

      assign word[r] = row_word;
    end

    // register 4
    always_ff @(posedge clk_core) begin
      cosine <= loop_cosine;
      sine <= loop_sine;
    end

    // tiles, lower row first on each scan chain
    assign chain[0] = scan_in[TILE_CHAINS*c +: TILE_CHAINS];
    assign scan_out[TILE_CHAINS*c +: TILE_CHAINS] = chain[ROWS];

    for (genvar r = 0; r < ROWS; r++) begin : row
      localparam int T = COLUMNS * r + c;

      logic                   settings_clock;
      logic [SCALE_BITS-1:0]  inv_scale;
      logic [RADIUS_BITS-1:0] radius_sq;
      logic [CLIP_BITS-1:0]   clip_max;

      // tile settings
      // The copy loads one cycle after the active settings and on every clear. A load pulse sent
      // while the root gate is shut is lost, and the clear of the next enable reloads the copy.
      // Each tile has its own copy next to its pins, because a copy shared by both rows of a
      // column stood between them and gave its gate the deepest tree of the top.
      cpr_clock_gate u_gate_settings (
        .clk         (clk_core),
        .enable      (active_loaded | strip_clear),
        .test_enable (scan_en),
        .gated_clk   (settings_clock)
      );

      always_ff @(posedge settings_clock) begin
        inv_scale <= active.inv_scale;
        radius_sq <= active.radius_sq;
        clip_max <= active.clip_max;
      end

      cpr_tile u_tile (
        .clk           (clk_core),
        .in_clear      (column_clear),
        .in_valid      (word_valid),
        .in_data       (word[r]),
        .in_cos        (cosine),
        .in_sin        (sine),
        .in_inv_scale  (inv_scale),
        .in_radius_sq  (radius_sq),
        .in_clip_max   (clip_max),
        .out_rot_valid (rot_valid[T]),
        .out_rot_data  (rot_data[TILE_BITS*T +: TILE_BITS]),
        .out_dec_valid (dec_valid[T]),
        .out_dec       (dec[DEC_WORD_BITS*T +: DEC_WORD_BITS]),
        .out_err_valid (err_valid[T]),
        .out_err       (err[TILE_ERR_BITS*T +: TILE_ERR_BITS]),
        .scan_en       (scan_en),
        .scan_in       (chain[r]),
        .scan_out      (chain[r+1])
      );
    end
  end

  // The top's own chains are stitched in the layout.
  assign scan_out[SCAN_CHAINS-1:COLUMN_CHAINS] = '0;

  // ERROR REDUCTION
  cpr_reduce u_reduce (
    .clk_core     (clk_core),
    .clear        (reduce_clear),
    .column_clear (north_clear),
    .scan_en      (scan_en),
    .column_valid (err_valid[COLUMNS-1:0]),
    .tile_error   (err),
    .error_valid  (error_valid),
    .error        (error)
  );

  // PILOT DECISIONS
  // Tile 0's pilot decisions take one register above column 0 on their way to the checker.
  logic                      pilot_dec_valid;
  logic [PILOT_DEC_BITS-1:0] pilot_dec;
  logic                      pilot_dec_clock;

  cpr_clock_gate u_gate_pilot_dec (
    .clk         (clk_core),
    .enable      (dec_valid[0] | north_clear[0]),
    .test_enable (scan_en),
    .gated_clk   (pilot_dec_clock)
  );

  always_ff @(posedge pilot_dec_clock) begin
    pilot_dec <= dec[PILOT_DEC_BITS-1:0];
  end

  always_ff @(posedge clk_core) begin
    pilot_dec_valid <= dec_valid[0] & ~north_clear[0];
  end

  // SPAN BUFFER AND CHECKER
  logic [6:0]            wr_addr;
  logic [6:0]            origin;
  logic [1:0]            pending_turn;
  logic                  locked;
  logic [COUNT_BITS-1:0] best_count;

  cpr_span u_span (
    .clk_core      (clk_core),
    .clear         (span_clear),
    .column_clear  (north_clear),
    .scan_en       (scan_en),
    .wr_valid      (rot_valid[CONTROL_TILE]),
    .column_valid  (rot_valid[TILES-1 -: COLUMNS]),
    .wr_data       (rot_data),
    .wr_addr       (wr_addr),
    .origin        (origin),
    .pending_turn  (pending_turn),
    .out_open      (out_open),
    .span_boundary (span_boundary),
    .out_valid     (out_valid),
    .out_data      (out_data)
  );

  cpr_checker u_checker (
    .clk            (clk),
    .clk_core       (clk_core),
    .clear          (checker_clear),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .pilot_spacing  (active.pilot_spacing),
    .lock_threshold (active.lock_threshold),
    .miss_limit     (active.miss_limit),
    .wr_valid       (rot_valid[CONTROL_TILE]),
    .wr_addr        (wr_addr),
    .dec_valid      (pilot_dec_valid),
    .dec            (pilot_dec),
    .origin         (origin),
    .pending_turn   (pending_turn),
    .locked         (locked),
    .best_count     (best_count),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_status  (access_status),
    .access_entry   (access_entry),
    .access_high    (access_high),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  // Every tile repeats the valids of tile 0, and only tile 0 carries pilots.
  logic unused_outputs;

  assign unused_outputs = ^{rot_valid[COLUMNS*(ROWS-1)-1:0], dec_valid[TILES-1:1], dec[TILES*DEC_WORD_BITS-1:PILOT_DEC_BITS], err_valid[TILES-1:COLUMNS], scan_in[SCAN_CHAINS-1:COLUMN_CHAINS], locked, best_count};

endmodule
