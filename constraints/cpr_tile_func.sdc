source /opt/signoff/sdc.tcl

set period 740.7

# CORE CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Scan shift is off in functional mode, which selects D at every scan flop and leaves the leaf gates to their enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# The tile's timing views are written with these drivers left out (TILE_VIEWS set), because the model would count them into every arc.
if {![info exists ::env(TILE_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {in_* scan_in* scan_en}]
}
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# SOUTH STRIP STREAM, NORTH STRIP TRIGONOMETRY AND CLEAR
set stream_inputs [get_ports {in_valid in_data[*] in_cos[*] in_sin[*] in_clear scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs

# NORTH STRIP SETTINGS
set settings_inputs [get_ports {in_inv_scale[*] in_radius_sq[*] in_clip_max[*]}]
set_input_delay {*}$outside -max [expr {0.30 * $period}] $settings_inputs
set_input_delay {*}$outside -min 0 $settings_inputs

# ROTATED DATA, DECISIONS AND ERROR SUM
set tile_outputs [get_ports {out_* scan_out[*]}]
set_output_delay {*}$outside -max [expr {0.55 * $period}] $tile_outputs
set_output_delay {*}$outside -min 0 $tile_outputs
