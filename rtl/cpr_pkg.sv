// Shared sizes and types of the carrier phase recovery block.
package cpr_pkg;

  // SIZING
  localparam int LANES         = 3;                   // lanes per tile, 1 to 3
  localparam int TILES         = 16;
  localparam int COLUMNS       = 8;
  localparam int SYMBOL_BITS   = 32;                  // XI, XQ, YI, YQ, 8 bits each
  localparam int TILE_BITS     = LANES * SYMBOL_BITS;
  localparam int STREAM_BITS   = TILES * TILE_BITS;   // 1,024 at LANES = 2
  localparam int BUFFERS_PER_COLUMN = (TILES / COLUMNS * TILE_BITS + 63) / 64;  // buffer SRAMs above each column

  // DATA PATH WIDTHS
  localparam int TRIG_BITS     = 10;                  // cosine and sine, scale 512
  localparam int SCALE_BITS    = 8;                   // inverse lattice scale, 10 fraction bits
  localparam int RADIUS_BITS   = 10;                  // shell radius squared
  localparam int CLIP_BITS     = 4;                   // clip box half width
  localparam int DEC_BITS      = 6;                   // decision coordinate, lattice units
  localparam int TILE_ERR_BITS = 17;
  localparam int ERR_BITS      = 21;                  // total error over 16 tiles
  localparam int PHASE_BITS    = 16;
  localparam int FREQ_BITS     = 24;                  // integrator, 8 fraction bits
  localparam int SHIFT_BITS    = 5;

  // CHECKER
  localparam int SPAN_WORDS    = 128;
  localparam int LAST_PILOT_WORD = 111;
  localparam int SPACING_BITS  = 7;
  localparam int COUNT_BITS    = 8;
  localparam int MISS_BITS     = 4;

  // SETTINGS COPY
  typedef struct packed {
    logic [SHIFT_BITS-1:0]   kp_shift;
    logic [SHIFT_BITS-1:0]   ki_shift;
    logic [FREQ_BITS-1:0]    init_freq;
    logic [SCALE_BITS-1:0]   inv_scale;
    logic [RADIUS_BITS-1:0]  radius_sq;
    logic [CLIP_BITS-1:0]    clip_max;
    logic [SPACING_BITS-1:0] pilot_spacing;
    logic [COUNT_BITS-1:0]   lock_threshold;
    logic [MISS_BITS-1:0]    miss_limit;
  } settings_t;

  // SCAN
  localparam int TILE_CHAINS   = 2;
  localparam int COLUMN_CHAINS = COLUMNS * TILE_CHAINS;   // both tiles of a column in series
  localparam int TOP_CHAINS    = 8;                        // top's own clk flops
  localparam int PCLK_CHAINS   = 1;
  localparam int SCAN_CHAINS   = COLUMN_CHAINS + TOP_CHAINS + PCLK_CHAINS;

endpackage
