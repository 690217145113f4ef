source /opt/signoff/sdc.tcl

# The core period is the grade's, in ps: 740.7 for the specification's 1.35 GHz and 714.3 for the
# 1.4 GHz grade.
set period $::env(CORE_PERIOD)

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

# SOUTH STRIP STREAM
set stream_inputs [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs

# NORTH STRIP BROADCAST AND CLEAR
# One copy a column drives both tiles, so it stands in the row channel or in the band, and the
# wires to one of the two tiles cross the other.
set broadcast_inputs [get_ports {in_cos[*] in_sin[*] in_clear}]
set_input_delay {*}$outside -max [expr {0.57 * $period}] $broadcast_inputs
set_input_delay {*}$outside -min 0 $broadcast_inputs

# NORTH STRIP SETTINGS
set settings_inputs [get_ports {in_inv_scale[*] in_radius_sq[*] in_clip_max[*]}]
set_input_delay {*}$outside -max [expr {0.30 * $period}] $settings_inputs
set_input_delay {*}$outside -min 0 $settings_inputs

# SCAN INPUTS
# The lower tile's chains start at the top's south-edge scan inputs, which keep their own budget.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.60 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs

# ROTATED DATA, DECISIONS AND SCAN OUTPUTS
set tile_outputs [get_ports {out_* scan_out[*]}]
set_output_delay {*}$outside -max [expr {0.55 * $period}] $tile_outputs
set_output_delay {*}$outside -min 0 $tile_outputs

# ERROR SUM AND ROTATED VALID
# The error sum meets the column adder in the band, and the span buffer's write side takes the
# valid. From the lower tile both first cross the upper tile.
set far_outputs [get_ports {out_err[*] out_rot_valid}]
set_output_delay {*}$outside -max [expr {0.70 * $period}] $far_outputs
set_output_delay {*}$outside -min 0 $far_outputs
