// Span buffer with its pointers, quarter-turn correction and output register.
module cpr_span import cpr_pkg::*; (
  input  logic                   clk_core,
  input  logic                   clear,
  input  logic                   scan_en,
  input  logic                   wr_valid,
  input  logic [STREAM_BITS-1:0] wr_data,
  output logic [6:0]             wr_addr,
  input  logic [6:0]             origin,
  input  logic [1:0]             pending_turn,
  input  logic                   out_open,
  output logic                   span_boundary,
  output logic                   out_valid,
  output logic [STREAM_BITS-1:0] out_data
);

  localparam int SLOT_BITS = WORDS_PER_TILE * 64;     // one tile's share of the buffer
  localparam int SYMBOLS   = STREAM_BITS / SYMBOL_BITS;

  // Negation that maps -128 to +127.
  function automatic logic [7:0] negate(input logic [7:0] value);
    if (value == 8'h80) begin
      return 8'h7f;
    end
    return 8'(~value + 8'd1);
  endfunction

  // Product of each polarization with j^turn, where j (I, Q) = (-Q, I), for a one-hot turn.
  function automatic logic [31:0] turn_symbol(input logic [31:0] symbol, input logic [3:0] turn);
    logic [7:0] xi;
    logic [7:0] xq;
    logic [7:0] yi;
    logic [7:0] yq;
    xi = symbol[31:24];
    xq = symbol[23:16];
    yi = symbol[15:8];
    yq = symbol[7:0];
    return ({32{turn[0]}} & symbol)
         | ({32{turn[1]}} & {negate(xq), xi, negate(yq), yi})
         | ({32{turn[2]}} & {negate(xi), negate(xq), negate(yi), negate(yq)})
         | ({32{turn[3]}} & {xq, negate(xi), yq, negate(yi)});
  endfunction

  logic [6:0] write_pointer;
  logic [6:0] read_pointer;            // always write_pointer + 1
  logic       filled;                  // 127 words written since the clear
  logic       write_enable;
  logic       read_enable;

  logic       issued_valid;            // a buffer read was issued at the last edge
  logic       issued_origin;           // and its address was the origin
  logic       read_word_valid;
  logic [STREAM_BITS-1:0] read_word;
  logic       corrected_valid;
  logic [STREAM_BITS-1:0] corrected_word;
  logic [1:0] applied_turn;            // turn of the word in the read register
  logic [3:0] turn_select;             // the same turn, one-hot

  assign write_enable = wr_valid && !clear;
  assign read_enable  = write_enable && filled;
  assign wr_addr = write_pointer;
  assign span_boundary = wr_valid && (write_pointer == origin);

  // CLOCK GATES
  logic write_clk;
  logic read_clk;
  logic correct_clk;
  logic output_clk;
  logic valid_clk;

  cpr_clock_gate u_gate_write (
    .clk         (clk_core),
    .enable      (wr_valid || clear),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  cpr_clock_gate u_gate_read (
    .clk         (clk_core),
    .enable      (issued_valid || clear),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  cpr_clock_gate u_gate_correct (
    .clk         (clk_core),
    .enable      (read_word_valid || clear),
    .test_enable (scan_en),
    .gated_clk   (correct_clk)
  );

  cpr_clock_gate u_gate_output (
    .clk         (clk_core),
    .enable      (corrected_valid || clear),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  cpr_clock_gate u_gate_valid (
    .clk         (clk_core),
    .enable      (wr_valid || issued_valid || read_word_valid || corrected_valid || out_valid || clear),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  // VALID PIPELINE
  always_ff @(posedge valid_clk) begin
    issued_valid    <= read_enable;
    read_word_valid <= issued_valid && !clear;
    corrected_valid <= read_word_valid && !clear;
    out_valid       <= corrected_valid && out_open && !clear;
  end

  // POINTERS
  // The write gate opens only on a valid word or the clear, so no other enable is needed here.
  always_ff @(posedge write_clk) begin
    if (clear) begin
      write_pointer <= 7'd0;
      read_pointer  <= 7'd1;
      filled        <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 7'd1;
      read_pointer  <= read_pointer + 7'd1;
      filled        <= filled || (write_pointer == 7'd126);
    end
  end

  always_ff @(posedge write_clk) begin
    issued_origin <= (read_pointer == origin);
  end

  // BUFFER
  logic [TILES*SLOT_BITS-1:0] buffer_in;
  logic [TILES*SLOT_BITS-1:0] buffer_out;

  for (genvar t = 0; t < TILES; t++) begin : g_pack
    assign buffer_in[t*SLOT_BITS +: SLOT_BITS] = SLOT_BITS'(wr_data[t*TILE_BITS +: TILE_BITS]);
  end

  cpr_ram_1r1w_128x64 u_buffer_0_0  (.clk(write_clk), .write_enable, .write_addr(write_pointer), .write_data(buffer_in[(0*WORDS_PER_TILE)*64 +: 64]),  .read_enable, .read_addr(read_pointer), .read_data(buffer_out[(0*WORDS_PER_TILE)*64 +: 64]));
  cpr_ram_1r1w_128x64 u_buffer_1_0  (.clk(write_clk), .write_enable, .write_addr(write_pointer), .write_data(buffer_in[(1*WORDS_PER_TILE)*64 +: 64]),  .read_enable, .read_addr(read_pointer), .read_data(buffer_out[(1*WORDS_PER_TILE)*64 +: 64]));
  cpr_ram_1r1w_128x64 u_buffer_2_0  (.clk(write_clk), .write_enable, .write_addr(write_pointer), .write_data(buffer_in[(2*WORDS_PER_TILE)*64 +: 64]),  .read_enable, .read_addr(read_pointer), .read_data(buffer_out[(2*WORDS_PER_TILE)*64 +: 64]));
  cpr_ram_1r1w_128x64 u_buffer_3_0  (.clk(write_clk), .write_enable, .write_addr(write_pointer), .write_data(buffer_in[(3*WORDS_PER_TILE)*64 +: 64]),  .read_enable, .read_addr(read_pointer), .read_data(buffer_out[(3*WORDS_PER_TILE)*64 +: 64]));
  cpr_ram_1r1w_128x64 u_buffer_4_0  (.clk(write_clk), .write_enable, .write_addr(write_pointer), .write_data(buffer_in[(4*WORDS_PER_TILE)*64 +: 64]),  .read_enable, .read_addr(read_pointer), .read_data(buffer_out[(4*WORDS_PER_TILE)*64 +: 64]));
  cpr_ram_1r1w_128x64 u_buffer_5_0  (.clk(write_clk), .write_enable, .write_addr(write_pointer), .write_data(buffer_in[(5*WORDS_PER_TILE)*64 +: 64]),  .read_enable, .read_addr(read_pointer), .read_data(buffer_out[(5*WORDS_PER_TILE)*64 +: 64]));
  cpr_ram_1r1w_128x64 u_buffer_6_0  (.clk(write_clk), .write_enable, .write_addr(write_pointer), .write_data(buffer_in[(6*WORDS_PER_TILE)*64 +: 64]),  .read_enable, .read_addr(read_pointer), .read_data(buffer_out[(6*WORDS_PER_TILE)*64 +: 64]));
  cpr_ram_1r1w_128x64 u_buffer_7_0  (.clk(write_clk), .write_enable, .write_addr(write_pointer), .write_data(buffer_in[(7*WORDS_PER_TILE)*64 +: 64]),  .read_enable, .read_addr(read_pointer), .read_data(buffer_out[(7*WORDS_PER_TILE)*64 +: 64]));
  cpr_ram_1r1w_128x64 u_buffer_8_0  (.clk(write_clk), .write_enable, .write_addr(write_pointer), .write_data(buffer_in[(8*WORDS_PER_TILE)*64 +: 64]),  .read_enable, .read_addr(read_pointer), .read_data(buffer_out[(8*WORDS_PER_TILE)*64 +: 64]));
  cpr_ram_1r1w_128x64 u_buffer_9_0  (.clk(write_clk), .write_enable, .write_addr(write_pointer), .write_data(buffer_in[(9*WORDS_PER_TILE)*64 +: 64]),  .read_enable, .read_addr(read_pointer), .read_data(buffer_out[(9*WORDS_PER_TILE)*64 +: 64]));
  cpr_ram_1r1w_128x64 u_buffer_10_0 (.clk(write_clk), .write_enable, .write_addr(write_pointer), .write_data(buffer_in[(10*WORDS_PER_TILE)*64 +: 64]), .read_enable, .read_addr(read_pointer), .read_data(buffer_out[(10*WORDS_PER_TILE)*64 +: 64]));
  cpr_ram_1r1w_128x64 u_buffer_11_0 (.clk(write_clk), .write_enable, .write_addr(write_pointer), .write_data(buffer_in[(11*WORDS_PER_TILE)*64 +: 64]), .read_enable, .read_addr(read_pointer), .read_data(buffer_out[(11*WORDS_PER_TILE)*64 +: 64]));
  cpr_ram_1r1w_128x64 u_buffer_12_0 (.clk(write_clk), .write_enable, .write_addr(write_pointer), .write_data(buffer_in[(12*WORDS_PER_TILE)*64 +: 64]), .read_enable, .read_addr(read_pointer), .read_data(buffer_out[(12*WORDS_PER_TILE)*64 +: 64]));
  cpr_ram_1r1w_128x64 u_buffer_13_0 (.clk(write_clk), .write_enable, .write_addr(write_pointer), .write_data(buffer_in[(13*WORDS_PER_TILE)*64 +: 64]), .read_enable, .read_addr(read_pointer), .read_data(buffer_out[(13*WORDS_PER_TILE)*64 +: 64]));
  cpr_ram_1r1w_128x64 u_buffer_14_0 (.clk(write_clk), .write_enable, .write_addr(write_pointer), .write_data(buffer_in[(14*WORDS_PER_TILE)*64 +: 64]), .read_enable, .read_addr(read_pointer), .read_data(buffer_out[(14*WORDS_PER_TILE)*64 +: 64]));
  cpr_ram_1r1w_128x64 u_buffer_15_0 (.clk(write_clk), .write_enable, .write_addr(write_pointer), .write_data(buffer_in[(15*WORDS_PER_TILE)*64 +: 64]), .read_enable, .read_addr(read_pointer), .read_data(buffer_out[(15*WORDS_PER_TILE)*64 +: 64]));

  // Three lanes need a second word per tile.
  if (WORDS_PER_TILE > 1) begin : g_upper
    cpr_ram_1r1w_128x64 u_buffer_0_1  (.clk(write_clk), .write_enable, .write_addr(write_pointer), .write_data(buffer_in[(0*WORDS_PER_TILE+1)*64 +: 64]),  .read_enable, .read_addr(read_pointer), .read_data(buffer_out[(0*WORDS_PER_TILE+1)*64 +: 64]));
    cpr_ram_1r1w_128x64 u_buffer_1_1  (.clk(write_clk), .write_enable, .write_addr(write_pointer), .write_data(buffer_in[(1*WORDS_PER_TILE+1)*64 +: 64]),  .read_enable, .read_addr(read_pointer), .read_data(buffer_out[(1*WORDS_PER_TILE+1)*64 +: 64]));
    cpr_ram_1r1w_128x64 u_buffer_2_1  (.clk(write_clk), .write_enable, .write_addr(write_pointer), .write_data(buffer_in[(2*WORDS_PER_TILE+1)*64 +: 64]),  .read_enable, .read_addr(read_pointer), .read_data(buffer_out[(2*WORDS_PER_TILE+1)*64 +: 64]));
    cpr_ram_1r1w_128x64 u_buffer_3_1  (.clk(write_clk), .write_enable, .write_addr(write_pointer), .write_data(buffer_in[(3*WORDS_PER_TILE+1)*64 +: 64]),  .read_enable, .read_addr(read_pointer), .read_data(buffer_out[(3*WORDS_PER_TILE+1)*64 +: 64]));
    cpr_ram_1r1w_128x64 u_buffer_4_1  (.clk(write_clk), .write_enable, .write_addr(write_pointer), .write_data(buffer_in[(4*WORDS_PER_TILE+1)*64 +: 64]),  .read_enable, .read_addr(read_pointer), .read_data(buffer_out[(4*WORDS_PER_TILE+1)*64 +: 64]));
    cpr_ram_1r1w_128x64 u_buffer_5_1  (.clk(write_clk), .write_enable, .write_addr(write_pointer), .write_data(buffer_in[(5*WORDS_PER_TILE+1)*64 +: 64]),  .read_enable, .read_addr(read_pointer), .read_data(buffer_out[(5*WORDS_PER_TILE+1)*64 +: 64]));
    cpr_ram_1r1w_128x64 u_buffer_6_1  (.clk(write_clk), .write_enable, .write_addr(write_pointer), .write_data(buffer_in[(6*WORDS_PER_TILE+1)*64 +: 64]),  .read_enable, .read_addr(read_pointer), .read_data(buffer_out[(6*WORDS_PER_TILE+1)*64 +: 64]));
    cpr_ram_1r1w_128x64 u_buffer_7_1  (.clk(write_clk), .write_enable, .write_addr(write_pointer), .write_data(buffer_in[(7*WORDS_PER_TILE+1)*64 +: 64]),  .read_enable, .read_addr(read_pointer), .read_data(buffer_out[(7*WORDS_PER_TILE+1)*64 +: 64]));
    cpr_ram_1r1w_128x64 u_buffer_8_1  (.clk(write_clk), .write_enable, .write_addr(write_pointer), .write_data(buffer_in[(8*WORDS_PER_TILE+1)*64 +: 64]),  .read_enable, .read_addr(read_pointer), .read_data(buffer_out[(8*WORDS_PER_TILE+1)*64 +: 64]));
    cpr_ram_1r1w_128x64 u_buffer_9_1  (.clk(write_clk), .write_enable, .write_addr(write_pointer), .write_data(buffer_in[(9*WORDS_PER_TILE+1)*64 +: 64]),  .read_enable, .read_addr(read_pointer), .read_data(buffer_out[(9*WORDS_PER_TILE+1)*64 +: 64]));
    cpr_ram_1r1w_128x64 u_buffer_10_1 (.clk(write_clk), .write_enable, .write_addr(write_pointer), .write_data(buffer_in[(10*WORDS_PER_TILE+1)*64 +: 64]), .read_enable, .read_addr(read_pointer), .read_data(buffer_out[(10*WORDS_PER_TILE+1)*64 +: 64]));
    cpr_ram_1r1w_128x64 u_buffer_11_1 (.clk(write_clk), .write_enable, .write_addr(write_pointer), .write_data(buffer_in[(11*WORDS_PER_TILE+1)*64 +: 64]), .read_enable, .read_addr(read_pointer), .read_data(buffer_out[(11*WORDS_PER_TILE+1)*64 +: 64]));
    cpr_ram_1r1w_128x64 u_buffer_12_1 (.clk(write_clk), .write_enable, .write_addr(write_pointer), .write_data(buffer_in[(12*WORDS_PER_TILE+1)*64 +: 64]), .read_enable, .read_addr(read_pointer), .read_data(buffer_out[(12*WORDS_PER_TILE+1)*64 +: 64]));
    cpr_ram_1r1w_128x64 u_buffer_13_1 (.clk(write_clk), .write_enable, .write_addr(write_pointer), .write_data(buffer_in[(13*WORDS_PER_TILE+1)*64 +: 64]), .read_enable, .read_addr(read_pointer), .read_data(buffer_out[(13*WORDS_PER_TILE+1)*64 +: 64]));
    cpr_ram_1r1w_128x64 u_buffer_14_1 (.clk(write_clk), .write_enable, .write_addr(write_pointer), .write_data(buffer_in[(14*WORDS_PER_TILE+1)*64 +: 64]), .read_enable, .read_addr(read_pointer), .read_data(buffer_out[(14*WORDS_PER_TILE+1)*64 +: 64]));
    cpr_ram_1r1w_128x64 u_buffer_15_1 (.clk(write_clk), .write_enable, .write_addr(write_pointer), .write_data(buffer_in[(15*WORDS_PER_TILE+1)*64 +: 64]), .read_enable, .read_addr(read_pointer), .read_data(buffer_out[(15*WORDS_PER_TILE+1)*64 +: 64]));
  end

  // READ REGISTER
  logic [STREAM_BITS-1:0] buffer_word;

  for (genvar t = 0; t < TILES; t++) begin : g_unpack
    assign buffer_word[t*TILE_BITS +: TILE_BITS] = buffer_out[t*SLOT_BITS +: TILE_BITS];
  end

  always_ff @(posedge read_clk) begin
    read_word <= buffer_word;
  end

  // The word read from the origin takes the pending turn, and every later word keeps it.
  // The turn is chosen one stage ahead of the correction so that its wide fanout starts at
  // a register. The pending turn is settled at least 16 words before the origin word is
  // read, so sampling it one cycle early changes nothing.
  always_ff @(posedge read_clk) begin
    if (clear) begin
      applied_turn <= 2'd0;
      turn_select  <= 4'b0001;
    end else if (issued_origin) begin
      applied_turn <= pending_turn;
      turn_select  <= 4'b0001 << pending_turn;
    end
  end

  // CORRECTION REGISTER
  for (genvar s = 0; s < SYMBOLS; s++) begin : g_turn
    always_ff @(posedge correct_clk) begin
      corrected_word[s*SYMBOL_BITS +: SYMBOL_BITS] <= turn_symbol(read_word[s*SYMBOL_BITS +: SYMBOL_BITS], turn_select);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge output_clk) begin
    if (clear) begin
      out_data <= '0;
    end else begin
      out_data <= corrected_word;
    end
  end

  // ASSERTIONS
  // R6: the word that moved the applied turn was read from the origin two edges earlier.
  turn_moves_at_origin: assert property (
    @(posedge clk_core) disable iff (clear !== 1'b0) $past(clear) || (applied_turn == $past(applied_turn))
      || $past(read_enable && (read_pointer == origin), 2)
  );

endmodule
