// Span buffer with its pointers, quarter-turn correction and output register.
module cpr_span import cpr_pkg::*; (
  input  logic                   clk_core,
  input  logic                   clear,
  input  logic [COLUMNS-1:0]     column_clear,  // the clear of each column's slice
  input  logic                   scan_en,
  input  logic                   wr_valid,      // register 7 valid of the tile next to the control block
  input  logic [COLUMNS-1:0]     column_valid,  // register 7 valid of each column's north tile
  input  logic [STREAM_BITS-1:0] wr_data,
  output logic [6:0]             wr_addr,
  input  logic [6:0]             origin,
  input  logic [1:0]             pending_turn,
  input  logic                   out_open,
  output logic                   span_boundary,
  output logic                   out_valid,
  output logic [STREAM_BITS-1:0] out_data
);

  localparam int ROWS           = TILES / COLUMNS;
  localparam int BUFFER_BITS    = BUFFERS_PER_COLUMN * 64;  // one column's share of the buffer
  localparam int COLUMN_SYMBOLS = ROWS * LANES;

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

  // CONTROL COPY
  // The checker, the settings receiver and out_valid take the pointers and valids of this copy.
  // Every column keeps its own copy below, so that no register drives more than one column.
  logic [6:0] write_pointer;
  logic       filled;                  // 127 words written since the clear
  logic       write_enable;
  logic       read_enable;
  logic       issued_valid;
  logic       read_word_valid;
  logic       corrected_valid;
  logic       write_clk;
  logic       valid_clk;

  assign write_enable = wr_valid && !clear;
  assign read_enable = write_enable && filled;
  assign wr_addr = write_pointer;
  assign span_boundary = wr_valid && (write_pointer == origin);

  cpr_clock_gate u_gate_write (
    .clk         (clk_core),
    .enable      (wr_valid || clear),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  cpr_clock_gate u_gate_valid (
    .clk         (clk_core),
    .enable      (wr_valid || issued_valid || read_word_valid || corrected_valid || out_valid || clear),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  // The write gate opens only on a valid word or the clear, so no other enable is needed here.
  always_ff @(posedge write_clk) begin
    if (clear) begin
      write_pointer <= 7'd0;
      filled        <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 7'd1;
      filled        <= filled || (write_pointer == 7'd126);
    end
  end

  always_ff @(posedge valid_clk) begin
    issued_valid    <= read_enable;
    read_word_valid <= issued_valid && !clear;
    corrected_valid <= read_word_valid && !clear;
    out_valid       <= corrected_valid && out_open && !clear;
  end

  // COLUMN SLICES
  logic [6:0]             column_write_pointer [COLUMNS];
  logic [6:0]             column_read_pointer [COLUMNS];
  logic [COLUMNS-1:0]     buffer_clk;
  logic [COLUMNS-1:0]     column_write_enable;
  logic [COLUMNS-1:0]     column_read_enable;
  logic [COLUMNS*BUFFER_BITS-1:0] buffer_in;
  logic [COLUMNS*BUFFER_BITS-1:0] buffer_out;

  for (genvar c = 0; c < COLUMNS; c++) begin : column
    logic                              slice_clear;
    logic                              slice_valid;       // register 7 valid of the column's north tile
    logic [6:0]                        slice_write_pointer;
    logic [6:0]                        slice_read_pointer;  // always the write pointer + 1
    logic                              slice_filled;
    logic                              issued;            // a buffer read was issued at the last edge
    logic                              issued_origin;     // and its address was the origin
    logic                              read_valid;
    logic                              correct_valid;
    logic [3:0]                        turn_select;       // turn of the word in the read register, one-hot
    logic [ROWS-1:0][TILE_BITS-1:0]    write_word;        // row 0 in the low bits
    logic [ROWS-1:0][TILE_BITS-1:0]    read_word;
    logic [ROWS-1:0][TILE_BITS-1:0]    corrected_word;
    logic [ROWS-1:0][TILE_BITS-1:0]    output_word;
    logic                              stage_clk;
    logic                              read_clk;
    logic                              correct_clk;
    logic                              output_clk;

    assign slice_clear = column_clear[c];
    assign slice_valid = column_valid[c];

    // Gates
    cpr_clock_gate u_gate_buffer (
      .clk         (clk_core),
      .enable      (slice_valid || slice_clear),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk[c])
    );

    cpr_clock_gate u_gate_stage (
      .clk         (clk_core),
      .enable      (slice_valid || issued || read_valid || correct_valid || slice_clear),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    cpr_clock_gate u_gate_read (
      .clk         (clk_core),
      .enable      (issued || slice_clear),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    cpr_clock_gate u_gate_correct (
      .clk         (clk_core),
      .enable      (read_valid || slice_clear),
      .test_enable (scan_en),
      .gated_clk   (correct_clk)
    );

    cpr_clock_gate u_gate_output (
      .clk         (clk_core),
      .enable      (correct_valid || slice_clear),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    // Pointers
    always_ff @(posedge buffer_clk[c]) begin
      if (slice_clear) begin
        slice_write_pointer <= 7'd0;
        slice_read_pointer  <= 7'd1;
        slice_filled        <= 1'b0;
      end else begin
        slice_write_pointer <= slice_write_pointer + 7'd1;
        slice_read_pointer  <= slice_read_pointer + 7'd1;
        slice_filled        <= slice_filled || (slice_write_pointer == 7'd126);
      end
    end

    always_ff @(posedge buffer_clk[c]) begin
      issued_origin <= (slice_read_pointer == origin);
    end

    assign column_write_pointer[c] = slice_write_pointer;
    assign column_read_pointer[c] = slice_read_pointer;

    // Buffer ports
    // Every SRAM of the column holds bits of both rows, so all of them follow the north tile's
    // valid. Both tiles of a column take the same input valid and clear, so their valids agree
    // from the first clear on.
    assign column_write_enable[c] = slice_valid && !slice_clear;
    assign column_read_enable[c] = column_write_enable[c] && slice_filled;

    for (genvar r = 0; r < ROWS; r++) begin : g_in
      assign write_word[r] = wr_data[(COLUMNS*r+c)*TILE_BITS +: TILE_BITS];
    end

    assign buffer_in[c*BUFFER_BITS +: BUFFER_BITS] = BUFFER_BITS'(write_word);

    // Valids
    always_ff @(posedge stage_clk) begin
      issued        <= slice_valid && !slice_clear && slice_filled;
      read_valid    <= issued && !slice_clear;
      correct_valid <= read_valid && !slice_clear;
    end

    // Read register
    // The word read from the origin takes the pending turn, and every later word keeps it.
    // The turn is chosen one stage ahead of the correction so that its fanout starts at a
    // register. The pending turn is settled at least 16 words before the origin word is read,
    // so sampling it one cycle early changes nothing.
    always_ff @(posedge read_clk) begin
      for (int r = 0; r < ROWS; r++) begin
        read_word[r] <= buffer_out[c*BUFFER_BITS + r*TILE_BITS +: TILE_BITS];
      end
    end

    always_ff @(posedge read_clk) begin
      if (slice_clear) begin
        turn_select <= 4'b0001;
      end else if (issued_origin) begin
        turn_select <= 4'b0001 << pending_turn;
      end
    end

    // Correction register
    always_ff @(posedge correct_clk) begin
      for (int s = 0; s < COLUMN_SYMBOLS; s++) begin
        corrected_word[s/LANES][(s%LANES)*SYMBOL_BITS +: SYMBOL_BITS] <=
          turn_symbol(read_word[s/LANES][(s%LANES)*SYMBOL_BITS +: SYMBOL_BITS], turn_select);
      end
    end

    // Output register
    always_ff @(posedge output_clk) begin
      if (slice_clear) begin
        output_word <= '0;
      end else begin
        output_word <= corrected_word;
      end
    end

    for (genvar r = 0; r < ROWS; r++) begin : g_out
      assign out_data[(COLUMNS*r+c)*TILE_BITS +: TILE_BITS] = output_word[r];
    end

    // R6: the word that moved the turn was read from the origin two edges earlier.
    turn_moves_at_origin: assert property (
      @(posedge clk_core) disable iff (slice_clear !== 1'b0) $past(slice_clear) || (turn_select == $past(turn_select))
        || $past(column_read_enable[c] && (slice_read_pointer == origin), 2)
    );
  end

  // BUFFER
  // Buffer c_k holds bits 64k + 63 to 64k of column c's word and sits above the column.
  cpr_ram_1r1w_128x64 u_buffer_0_0 (.clk(buffer_clk[0]), .write_enable(column_write_enable[0]), .write_addr(column_write_pointer[0]), .write_data(buffer_in[(0*BUFFERS_PER_COLUMN+0)*64 +: 64]), .read_enable(column_read_enable[0]), .read_addr(column_read_pointer[0]), .read_data(buffer_out[(0*BUFFERS_PER_COLUMN+0)*64 +: 64]));
  cpr_ram_1r1w_128x64 u_buffer_1_0 (.clk(buffer_clk[1]), .write_enable(column_write_enable[1]), .write_addr(column_write_pointer[1]), .write_data(buffer_in[(1*BUFFERS_PER_COLUMN+0)*64 +: 64]), .read_enable(column_read_enable[1]), .read_addr(column_read_pointer[1]), .read_data(buffer_out[(1*BUFFERS_PER_COLUMN+0)*64 +: 64]));
  cpr_ram_1r1w_128x64 u_buffer_2_0 (.clk(buffer_clk[2]), .write_enable(column_write_enable[2]), .write_addr(column_write_pointer[2]), .write_data(buffer_in[(2*BUFFERS_PER_COLUMN+0)*64 +: 64]), .read_enable(column_read_enable[2]), .read_addr(column_read_pointer[2]), .read_data(buffer_out[(2*BUFFERS_PER_COLUMN+0)*64 +: 64]));
  cpr_ram_1r1w_128x64 u_buffer_3_0 (.clk(buffer_clk[3]), .write_enable(column_write_enable[3]), .write_addr(column_write_pointer[3]), .write_data(buffer_in[(3*BUFFERS_PER_COLUMN+0)*64 +: 64]), .read_enable(column_read_enable[3]), .read_addr(column_read_pointer[3]), .read_data(buffer_out[(3*BUFFERS_PER_COLUMN+0)*64 +: 64]));
  cpr_ram_1r1w_128x64 u_buffer_4_0 (.clk(buffer_clk[4]), .write_enable(column_write_enable[4]), .write_addr(column_write_pointer[4]), .write_data(buffer_in[(4*BUFFERS_PER_COLUMN+0)*64 +: 64]), .read_enable(column_read_enable[4]), .read_addr(column_read_pointer[4]), .read_data(buffer_out[(4*BUFFERS_PER_COLUMN+0)*64 +: 64]));
  cpr_ram_1r1w_128x64 u_buffer_5_0 (.clk(buffer_clk[5]), .write_enable(column_write_enable[5]), .write_addr(column_write_pointer[5]), .write_data(buffer_in[(5*BUFFERS_PER_COLUMN+0)*64 +: 64]), .read_enable(column_read_enable[5]), .read_addr(column_read_pointer[5]), .read_data(buffer_out[(5*BUFFERS_PER_COLUMN+0)*64 +: 64]));
  cpr_ram_1r1w_128x64 u_buffer_6_0 (.clk(buffer_clk[6]), .write_enable(column_write_enable[6]), .write_addr(column_write_pointer[6]), .write_data(buffer_in[(6*BUFFERS_PER_COLUMN+0)*64 +: 64]), .read_enable(column_read_enable[6]), .read_addr(column_read_pointer[6]), .read_data(buffer_out[(6*BUFFERS_PER_COLUMN+0)*64 +: 64]));
  cpr_ram_1r1w_128x64 u_buffer_7_0 (.clk(buffer_clk[7]), .write_enable(column_write_enable[7]), .write_addr(column_write_pointer[7]), .write_data(buffer_in[(7*BUFFERS_PER_COLUMN+0)*64 +: 64]), .read_enable(column_read_enable[7]), .read_addr(column_read_pointer[7]), .read_data(buffer_out[(7*BUFFERS_PER_COLUMN+0)*64 +: 64]));

  // Two or three lanes need more SRAMs per column.
  if (BUFFERS_PER_COLUMN > 1) begin : g_word_1
    cpr_ram_1r1w_128x64 u_buffer_0_1 (.clk(buffer_clk[0]), .write_enable(column_write_enable[0]), .write_addr(column_write_pointer[0]), .write_data(buffer_in[(0*BUFFERS_PER_COLUMN+1)*64 +: 64]), .read_enable(column_read_enable[0]), .read_addr(column_read_pointer[0]), .read_data(buffer_out[(0*BUFFERS_PER_COLUMN+1)*64 +: 64]));
    cpr_ram_1r1w_128x64 u_buffer_1_1 (.clk(buffer_clk[1]), .write_enable(column_write_enable[1]), .write_addr(column_write_pointer[1]), .write_data(buffer_in[(1*BUFFERS_PER_COLUMN+1)*64 +: 64]), .read_enable(column_read_enable[1]), .read_addr(column_read_pointer[1]), .read_data(buffer_out[(1*BUFFERS_PER_COLUMN+1)*64 +: 64]));
    cpr_ram_1r1w_128x64 u_buffer_2_1 (.clk(buffer_clk[2]), .write_enable(column_write_enable[2]), .write_addr(column_write_pointer[2]), .write_data(buffer_in[(2*BUFFERS_PER_COLUMN+1)*64 +: 64]), .read_enable(column_read_enable[2]), .read_addr(column_read_pointer[2]), .read_data(buffer_out[(2*BUFFERS_PER_COLUMN+1)*64 +: 64]));
    cpr_ram_1r1w_128x64 u_buffer_3_1 (.clk(buffer_clk[3]), .write_enable(column_write_enable[3]), .write_addr(column_write_pointer[3]), .write_data(buffer_in[(3*BUFFERS_PER_COLUMN+1)*64 +: 64]), .read_enable(column_read_enable[3]), .read_addr(column_read_pointer[3]), .read_data(buffer_out[(3*BUFFERS_PER_COLUMN+1)*64 +: 64]));
    cpr_ram_1r1w_128x64 u_buffer_4_1 (.clk(buffer_clk[4]), .write_enable(column_write_enable[4]), .write_addr(column_write_pointer[4]), .write_data(buffer_in[(4*BUFFERS_PER_COLUMN+1)*64 +: 64]), .read_enable(column_read_enable[4]), .read_addr(column_read_pointer[4]), .read_data(buffer_out[(4*BUFFERS_PER_COLUMN+1)*64 +: 64]));
    cpr_ram_1r1w_128x64 u_buffer_5_1 (.clk(buffer_clk[5]), .write_enable(column_write_enable[5]), .write_addr(column_write_pointer[5]), .write_data(buffer_in[(5*BUFFERS_PER_COLUMN+1)*64 +: 64]), .read_enable(column_read_enable[5]), .read_addr(column_read_pointer[5]), .read_data(buffer_out[(5*BUFFERS_PER_COLUMN+1)*64 +: 64]));
    cpr_ram_1r1w_128x64 u_buffer_6_1 (.clk(buffer_clk[6]), .write_enable(column_write_enable[6]), .write_addr(column_write_pointer[6]), .write_data(buffer_in[(6*BUFFERS_PER_COLUMN+1)*64 +: 64]), .read_enable(column_read_enable[6]), .read_addr(column_read_pointer[6]), .read_data(buffer_out[(6*BUFFERS_PER_COLUMN+1)*64 +: 64]));
    cpr_ram_1r1w_128x64 u_buffer_7_1 (.clk(buffer_clk[7]), .write_enable(column_write_enable[7]), .write_addr(column_write_pointer[7]), .write_data(buffer_in[(7*BUFFERS_PER_COLUMN+1)*64 +: 64]), .read_enable(column_read_enable[7]), .read_addr(column_read_pointer[7]), .read_data(buffer_out[(7*BUFFERS_PER_COLUMN+1)*64 +: 64]));
  end

  if (BUFFERS_PER_COLUMN > 2) begin : g_word_2
    cpr_ram_1r1w_128x64 u_buffer_0_2 (.clk(buffer_clk[0]), .write_enable(column_write_enable[0]), .write_addr(column_write_pointer[0]), .write_data(buffer_in[(0*BUFFERS_PER_COLUMN+2)*64 +: 64]), .read_enable(column_read_enable[0]), .read_addr(column_read_pointer[0]), .read_data(buffer_out[(0*BUFFERS_PER_COLUMN+2)*64 +: 64]));
    cpr_ram_1r1w_128x64 u_buffer_1_2 (.clk(buffer_clk[1]), .write_enable(column_write_enable[1]), .write_addr(column_write_pointer[1]), .write_data(buffer_in[(1*BUFFERS_PER_COLUMN+2)*64 +: 64]), .read_enable(column_read_enable[1]), .read_addr(column_read_pointer[1]), .read_data(buffer_out[(1*BUFFERS_PER_COLUMN+2)*64 +: 64]));
    cpr_ram_1r1w_128x64 u_buffer_2_2 (.clk(buffer_clk[2]), .write_enable(column_write_enable[2]), .write_addr(column_write_pointer[2]), .write_data(buffer_in[(2*BUFFERS_PER_COLUMN+2)*64 +: 64]), .read_enable(column_read_enable[2]), .read_addr(column_read_pointer[2]), .read_data(buffer_out[(2*BUFFERS_PER_COLUMN+2)*64 +: 64]));
    cpr_ram_1r1w_128x64 u_buffer_3_2 (.clk(buffer_clk[3]), .write_enable(column_write_enable[3]), .write_addr(column_write_pointer[3]), .write_data(buffer_in[(3*BUFFERS_PER_COLUMN+2)*64 +: 64]), .read_enable(column_read_enable[3]), .read_addr(column_read_pointer[3]), .read_data(buffer_out[(3*BUFFERS_PER_COLUMN+2)*64 +: 64]));
    cpr_ram_1r1w_128x64 u_buffer_4_2 (.clk(buffer_clk[4]), .write_enable(column_write_enable[4]), .write_addr(column_write_pointer[4]), .write_data(buffer_in[(4*BUFFERS_PER_COLUMN+2)*64 +: 64]), .read_enable(column_read_enable[4]), .read_addr(column_read_pointer[4]), .read_data(buffer_out[(4*BUFFERS_PER_COLUMN+2)*64 +: 64]));
    cpr_ram_1r1w_128x64 u_buffer_5_2 (.clk(buffer_clk[5]), .write_enable(column_write_enable[5]), .write_addr(column_write_pointer[5]), .write_data(buffer_in[(5*BUFFERS_PER_COLUMN+2)*64 +: 64]), .read_enable(column_read_enable[5]), .read_addr(column_read_pointer[5]), .read_data(buffer_out[(5*BUFFERS_PER_COLUMN+2)*64 +: 64]));
    cpr_ram_1r1w_128x64 u_buffer_6_2 (.clk(buffer_clk[6]), .write_enable(column_write_enable[6]), .write_addr(column_write_pointer[6]), .write_data(buffer_in[(6*BUFFERS_PER_COLUMN+2)*64 +: 64]), .read_enable(column_read_enable[6]), .read_addr(column_read_pointer[6]), .read_data(buffer_out[(6*BUFFERS_PER_COLUMN+2)*64 +: 64]));
    cpr_ram_1r1w_128x64 u_buffer_7_2 (.clk(buffer_clk[7]), .write_enable(column_write_enable[7]), .write_addr(column_write_pointer[7]), .write_data(buffer_in[(7*BUFFERS_PER_COLUMN+2)*64 +: 64]), .read_enable(column_read_enable[7]), .read_addr(column_read_pointer[7]), .read_data(buffer_out[(7*BUFFERS_PER_COLUMN+2)*64 +: 64]));
  end

endmodule
