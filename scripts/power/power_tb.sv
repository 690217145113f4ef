// Activity window of the power workloads around the top-level testbench.
module power_tb;
  timeunit 1ns;
  timeprecision 1ps;

  cpr_tb bench ();

  string dump_file     = "activity.vcd";
  int    window_start  = -1;     // segment cycle in which the window opens
  int    window_cycles = 0;
  int    in_words      = 0;
  int    out_words     = 0;
  longint begin_ps;
  longint end_ps;

  initial begin
    void'($value$plusargs("activity=%s", dump_file));
    void'($value$plusargs("window_start=%d", window_start));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    if (window_start < 0 || window_cycles < 1)
      $fatal(1, "POWER FAIL: no window given (+window_start=N +window_cycles=N)");

    // The bench sets seg_base when the traffic of its first segment starts. The window runs from
    // the falling edge at which segment line window_start is driven, over whole clk periods.
    wait (bench.seg_base != 0);
    do
      @(negedge bench.clk);
    while (bench.cycle - bench.seg_base < window_start);
    begin_ps = longint'($realtime * 1000.0);
    $dumpfile(dump_file);
`include "power_scopes.svh"

    // Sampled a tenth of a period after the edge, once the bench has driven its line.
    repeat (window_cycles) begin
      #(bench.period_ns / 10.0);
      in_words  += (bench.in_valid === 1'b1);
      out_words += (bench.out_valid === 1'b1);
      @(negedge bench.clk);
    end
    end_ps = longint'($realtime * 1000.0);
    $dumpflush;
    $display("POWER WINDOW %s cycles %0d begin_ps %0d end_ps %0d in_words %0d out_words %0d", bench.test,
             window_cycles, begin_ps, end_ps, in_words, out_words);
    $finish;
  end

endmodule
