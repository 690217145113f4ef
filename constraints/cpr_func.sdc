# CLOCKS
# The core period is the grade's, in ps: 740.7 for the specification's 1.35 GHz and 714.3 for the
# 1.4 GHz grade.
set period $::env(CORE_PERIOD)
create_clock -name clk -period $period [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode keeps every scan flop on its data input.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n presetn in_* paddr[*] psel penable pwrite pwdata[*] scan_en scan_in[*]}]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have only a typical view, so their own delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]

# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# STREAM IN, SOUTH EDGE
set_input_delay {*}$core -max 300 [get_ports in_*]
set_input_delay {*}$core -min 0 [get_ports in_*]

# STREAM OUT, NORTH EDGE
set_output_delay {*}$core -max 370 [get_ports out_*]
set_output_delay {*}$core -min 0 [get_ports out_*]

# APB
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb -max 2500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 2500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# SCAN
set core_scan_in [get_ports {scan_in[*]} -filter "full_name != scan_in[24]"]
set core_scan_out [get_ports {scan_out[*]} -filter "full_name != scan_out[24]"]
set_input_delay {*}$core -max 297 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 297 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 2000 [get_ports {scan_in[24]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[24]}]
set_output_delay {*}$apb -max 2000 [get_ports {scan_out[24]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[24]}]

# RESETS
# Both resets are asserted at any time and released through two-flop synchronizers.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb -max 2500 [get_ports presetn]
set_input_delay {*}$apb -min 0 [get_ports presetn]
# The core reset reaches its synchronizer within one core period.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
# The core reset's release is resynchronized, so it needs no hold check.
set_false_path -hold -from [get_ports rst_n]
# The APB reset reaches its synchronizer within one APB period after its 2.5 ns budget.
set_max_delay 7500 -ignore_clock_latency -from [get_ports presetn]
# The APB reset's release is resynchronized, so it needs no hold check.
set_false_path -hold -from [get_ports presetn]

# CROSSINGS
# The settings word and the access data are held stable while their request passes two
# synchronizer flops, and the requests themselves end on those flops, so every path into the
# core domain is bounded by one core period.
set_max_delay $period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Those paths are resynchronized, so they need no hold check.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledges, status and read data back to the APB side are treated the same way.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Those paths are resynchronized too, so they need no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
