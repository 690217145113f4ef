rtl/cpr_pkg.sv
tb/models/ICGx1_ASAP7_75t_R.v
rtl/cpr_clock_gate.sv
macros/fakeregfile_128x64.sv
macros/fakeram7_128x64.sv
rtl/cpr_ram_1r1w_128x64.sv
rtl/cpr_ram_1p_128x64.sv
rtl/cpr_span.sv
rtl/cpr_checker.sv
tests/span/span_pair.sv
tests/span/span_tb.sv
