// Shifts a random pattern through every chain and finds each chain's length and polarity.
module scan_check #(
  parameter int CHAINS = 1
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CYCLES = 1 << 14;
  localparam int MIN_OVERLAP = 128;    // pattern bits that must match after the chain fills

  int cycles;
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  logic [31:0] lfsr [CHAINS];

  function automatic logic [31:0] advance(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // PATTERN
  initial begin
    int failures;

    if (!$value$plusargs("cycles=%d", cycles) || cycles < MIN_OVERLAP || cycles > MAX_CYCLES) begin
      $error("scan check: +cycles must be %0d to %0d", MIN_OVERLAP, MAX_CYCLES);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 32'h1234_5679 + 32'h0101_0101 * chain;
    scan_in = '0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = advance(lfsr[chain]);
        sent[cycle][chain] = lfsr[chain][0];
      end
      scan_in = sent[cycle];
    end

    // LENGTHS
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int inverted;
      length = -1;
      for (int delay = 1; delay <= cycles - MIN_OVERLAP && length < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && length < 0; polarity++) begin
          bit matched;
          matched = 1'b1;
          for (int cycle = delay; cycle < cycles && matched; cycle++)
            if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ polarity[0]))
              matched = 1'b0;
          if (matched) begin
            length = delay;
            inverted = polarity;
          end
        end
      end
      if (length < 0) begin
        $display("SCAN CHAIN %0d broken", chain);
        failures++;
      end else begin
        $display("SCAN CHAIN %0d length %0d inverted %0d", chain, length, inverted);
      end
    end

    if (failures) begin
      $error("scan check: %0d of %0d chains do not shift", failures, CHAINS);
    end else begin
      $display("SCAN SHIFTED %0d chains over %0d cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
