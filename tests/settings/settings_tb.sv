// Top-level testbench of the tiles' settings copies and input registers under traffic, enables and resets.
`timescale 1ps / 1ps

module settings_tb;
  import cpr_pkg::*;

  localparam int CLK_HIGH   = 370;
  localparam int CLK_LOW    = 371;
  localparam int PCLK_HALF  = 2500;
  localparam int ROWS       = TILES / COLUMNS;
  localparam int WAIT_LIMIT = 400;               // pclk cycles with pready low
  localparam int COPY_BITS  = SCALE_BITS + RADIUS_BITS + CLIP_BITS;

  localparam logic [11:0] CTRL      = 12'h000;
  localparam logic [11:0] INFO      = 12'h008;
  localparam logic [11:0] PILOT     = 12'h400;
  localparam logic [11:0] SETTING_ADDR [4] = '{12'h010, 12'h014, 12'h018, 12'h01C};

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

  int unsigned seed = 1;
  int          events = 40;
  int          errors = 0;
  int          cycle = 0;

  // Failures by check, so that a flood of one kind leaves room for the first of the others
  typedef enum int {LATE_COPY, STRAY_LOAD, INPUT_LOAD, OTHER} failure_t;
  int failures [4];

  function automatic void fail(input string why, input failure_t kind = OTHER);
    errors++;
    failures[kind]++;
    if (failures[kind] <= 8) begin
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

  // PROBES
  // The settings at each tile's pins, the gated clock of each copy and that of the active settings
  logic [COPY_BITS-1:0] tile_copy [TILES];
  int                   copy_ticks [TILES];
  int                   active_ticks = 0;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      assign tile_copy[COLUMNS*r+c] = {dut.column[c].row[r].u_tile.in_inv_scale,
                                       dut.column[c].row[r].u_tile.in_radius_sq,
                                       dut.column[c].row[r].u_tile.in_clip_max};

      initial begin
        copy_ticks[COLUMNS*r+c] = 0;
      end

      always @(posedge dut.column[c].row[r].settings_clock) begin
        copy_ticks[COLUMNS*r+c]++;
      end
    end
  end

  always @(posedge dut.u_link.active_clk) begin
    active_ticks++;
  end

  // CHECKS
  // While the input port is open, every tile holds the scale, radius and clip bound that the
  // active settings held one cycle earlier. A copy loads only on the clear of its column or in the
  // cycle after the active settings loaded.
  bit                   checking = 1'b0;
  logic [COPY_BITS-1:0] active_before;
  logic [COLUMNS-1:0]   clear_before;
  bit                   active_loaded_before = 1'b0;
  int                   active_ticks_seen = 0;
  int                   copy_ticks_seen [TILES];
  int                   compared = 0;
  int                   changes_while_open = 0;
  int                   loads_on_pulse = 0;
  int                   loads_on_clear = 0;

  always @(negedge clk) begin
    logic [COPY_BITS-1:0] active_now;
    bit                   ticked;
    active_now = {dut.active.inv_scale, dut.active.radius_sq, dut.active.clip_max};
    if (checking) begin
      if (dut.port_open === 1'b1 && active_now !== active_before) begin
        changes_while_open++;
      end
      for (int t = 0; t < TILES; t++) begin
        if (dut.port_open === 1'b1) begin
          compared++;
          if (tile_copy[t] !== active_before) begin
            fail($sformatf("tile %0d holds scale, radius and clip %h, the active settings held %h a cycle earlier",
                           t, tile_copy[t], active_before), LATE_COPY);
          end
        end
        ticked = copy_ticks[t] != copy_ticks_seen[t];
        if (ticked && active_loaded_before) begin
          loads_on_pulse++;
        end else if (ticked && clear_before[t % COLUMNS]) begin
          loads_on_clear++;
        end else if (ticked) begin
          fail($sformatf("tile %0d settings copy loads with neither a clear nor a load of the active settings", t),
               STRAY_LOAD);
        end
      end
    end
    for (int t = 0; t < TILES; t++) begin
      copy_ticks_seen[t] = copy_ticks[t];
    end
    active_loaded_before = active_ticks != active_ticks_seen;
    active_ticks_seen = active_ticks;
    clear_before = dut.north_clear;
    active_before = active_now;
  end

  // TILE INPUT REGISTERS
  // Register 5 of every lane of every tile changes only at an edge where its tile takes a valid word.
  // A clear clocks the register without one, and the symbols that the tile input then shows are
  // those of the last word offered while the port was open.
  localparam int INPUT_BITS = SYMBOL_BITS + 2 * TRIG_BITS;

  logic [INPUT_BITS-1:0]  input_register [TILES][LANES];
  logic [SYMBOL_BITS-1:0] input_symbol [TILES][LANES];
  logic                   tile_valid [TILES];
  logic                   tile_clear [TILES];

  for (genvar c = 0; c < COLUMNS; c++) begin : g_input_column
    for (genvar r = 0; r < ROWS; r++) begin : g_input_row
      assign tile_valid[COLUMNS*r+c] = dut.column[c].row[r].u_tile.in_valid;
      assign tile_clear[COLUMNS*r+c] = dut.column[c].row[r].u_tile.clear;

      for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign input_register[COLUMNS*r+c][lane] = {dut.column[c].row[r].u_tile.g_lane[lane].u_rotator.symbol_q,
                                                    dut.column[c].row[r].u_tile.g_lane[lane].u_rotator.cosine_q,
                                                    dut.column[c].row[r].u_tile.g_lane[lane].u_rotator.sine_q};
        assign input_symbol[COLUMNS*r+c][lane] =
          dut.column[c].row[r].u_tile.in_data[lane*SYMBOL_BITS +: SYMBOL_BITS];
      end
    end
  end

  logic [INPUT_BITS-1:0] input_before [TILES][LANES];
  logic                  valid_before [TILES];
  logic                  clear_before_input [TILES];
  int                    clears_with_new_symbols = 0;    // tile lanes at the first cycle of a clear

  function automatic string register_groups(input logic [INPUT_BITS-1:0] changed);
    string groups;
    groups = "";
    if (changed[INPUT_BITS-1 -: SYMBOL_BITS] != '0) begin
      groups = " symbol";
    end
    if (changed[2*TRIG_BITS-1 -: TRIG_BITS] != '0) begin
      groups = {groups, " cosine"};
    end
    if (changed[TRIG_BITS-1:0] != '0) begin
      groups = {groups, " sine"};
    end
    return groups;
  endfunction

  always @(negedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (checking && valid_before[t] !== 1'b1 && input_register[t][lane] !== input_before[t][lane]) begin
          fail($sformatf("tile %0d lane %0d register 5 loads%s without a valid word", t, lane,
                         register_groups(input_register[t][lane] ^ input_before[t][lane])), INPUT_LOAD);
        end
        if (checking && tile_clear[t] === 1'b1 && clear_before_input[t] !== 1'b1 && tile_valid[t] !== 1'b1
            && input_symbol[t][lane] !== input_register[t][lane][INPUT_BITS-1 -: SYMBOL_BITS]) begin
          clears_with_new_symbols++;
        end
        input_before[t][lane] = input_register[t][lane];
      end
      valid_before[t] = tile_valid[t];
      clear_before_input[t] = tile_clear[t];
    end
  end

  // APB
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error);
    int waited = 0;
    @(negedge pclk);
    paddr = address;
    pwrite = write;
    pwdata = write ? data : 32'h0;
    psel = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    while (pready !== 1'b1 && waited <= WAIT_LIMIT) begin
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

  task automatic wait_info(input bit enabled);
    logic [31:0] value;
    logic        error;
    int          polls = 0;
    do begin
      apb(1'b0, INFO, 32'h0, value, error);
      polls++;
    end while ((value[2] !== enabled || value[1:0] !== 2'b00) && polls < 200);
    if (value[2] !== enabled || value[1:0] !== 2'b00) begin
      fail($sformatf("INFO still reads %08h", value));
    end
  endtask

  // Random settings, mostly of the slicer, whose fields the tiles copy
  task automatic write_settings();
    int index;
    index = ($urandom_range(2) != 0) ? 2 : int'($urandom_range(3));
    apb_write(SETTING_ADDR[index], $urandom);
  endtask

  // TRAFFIC
  // Random words at a valid rate that changes now and then, until the run ends. Half of the disables
  // and core resets come in a stretch of invalid words, so that the tiles' inputs then show symbols
  // that no tile has taken.
  bit traffic_on = 1'b0;
  bit quiet = 1'b0;
  int valid_percent = 90;

  always @(negedge clk) begin
    if (traffic_on) begin
      if ($urandom_range(999) == 0) begin
        valid_percent = int'($urandom_range(30, 100));
      end
      in_valid = !quiet && int'($urandom_range(99)) < valid_percent;
      for (int w = 0; w < STREAM_BITS / 32; w++) begin
        in_data[32*w +: 32] = $urandom;
      end
    end else begin
      in_valid = 1'b0;
    end
  end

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

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (40) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    int action;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("events=%d", events));
    void'($urandom(seed));

    release_resets();
    apb_write(PILOT, 32'h1010_F0F0);
    apb_write(PILOT + 12'h004, 32'hF010_10F0);
    write_settings();
    apb_write(CTRL, 32'h1);
    wait_info(1'b1);
    checking = 1'b1;
    traffic_on = 1'b1;

    for (int event_index = 0; event_index < events; event_index++) begin
      repeat (int'($urandom_range(40, 400))) @(posedge clk);
      action = int'($urandom_range(19));
      if (action < 13) begin
        write_settings();
      end else if (action < 16) begin
        write_settings();
        write_settings();
      end else if (action < 19) begin
        quiet = $urandom_range(1) == 1;
        apb_write(CTRL, 32'h0);
        wait_info(1'b0);
        write_settings();
        repeat (int'($urandom_range(100))) @(posedge clk);
        apb_write(CTRL, 32'h1);
        wait_info(1'b1);
        quiet = 1'b0;
      end else begin
        quiet = $urandom_range(1) == 1;
        if (quiet) begin
          repeat (4) @(posedge clk);
        end
        core_reset();
        wait_info(1'b1);
        quiet = 1'b0;
      end
    end
    repeat (400) @(posedge clk);
    traffic_on = 1'b0;
    repeat (20) @(posedge clk);

    $display("COVER comparisons %0d", compared);
    $display("COVER active_changes_with_port_open %0d", changes_while_open);
    $display("COVER copy_loads_on_pulse %0d", loads_on_pulse);
    $display("COVER copy_loads_on_clear %0d", loads_on_clear);
    $display("COVER input_registers_clocked_by_a_clear_with_new_symbols %0d", clears_with_new_symbols);
    if (changes_while_open == 0 || compared == 0) begin
      fail("no change of the active settings while the port was open");
    end
    if (clears_with_new_symbols == 0) begin
      fail("no clear met new symbols at a tile input");
    end
    if (errors == 0) begin
      $display("PASS seed %0d", seed);
    end else begin
      $display("FAIL seed %0d: %0d copies behind the active settings, %0d stray copy loads, %0d stray input register loads, %0d other errors",
               seed, failures[LATE_COPY], failures[STRAY_LOAD], failures[INPUT_LOAD], failures[OTHER]);
    end
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $display("FAIL seed %0d: time limit", seed);
    $finish;
  end

endmodule
