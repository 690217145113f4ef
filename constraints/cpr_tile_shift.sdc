source /opt/signoff/sdc.tcl

set period 10000

# SHIFT CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Shift selects SI at every scan flop and opens every leaf gate.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {in_* scan_in* scan_en}]
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# EVERY PORT
set tile_inputs [get_ports {in_* scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs

set tile_outputs [all_outputs]
set_output_delay {*}$outside -max [expr {0.40 * $period}] $tile_outputs
set_output_delay {*}$outside -min 0 $tile_outputs
