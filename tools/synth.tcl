proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "synth.tcl: $name is not set" }
    return $default
}

set top      [setting SYNTH_TOP]
set reports  [setting SYNTH_REPORTS]
set netlist  [setting SYNTH_NETLIST]
set lib_dir  [setting SYNTH_LIB_DIR]
set root     [file dirname [file dirname [file normalize [info script]]]]
file mkdir $reports [file dirname $netlist]

set_thread_count [setting SYNTH_THREADS 1]

# LIBRARIES
# Slow corner of every flavour, the multi-bit flop views left out; macros last.
foreach vt [setting SYNTH_VT RVT] {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
    if {![llength $found]} { error "synth.tcl: no SS Liberty for $vt in $lib_dir" }
    read_liberty $found
}
foreach lib [setting SYNTH_MACRO_LIBS none] {
    if {$lib ne "none"} { read_liberty $lib }
}

# Flops with no scan twin, latches, and the kit's slow fractional sizes stay out.
set_dont_use [setting SYNTH_DONT_USE "*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDF* ICG*"]

# REGISTERS
# Every register of the text keeps its own flop with its own value, so that the
# equivalence and structure checks of sign-off can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set blackboxes [setting SYNTH_BLACKBOXES none]
set options {}
foreach box $blackboxes {
    if {$box ne "none"} { lappend options -blackbox $box }
}
read_rtl -top $top {*}$options $root/rtl/cpr_pkg.sv {*}[setting SYNTH_FILES]

# CONSTRAINTS
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# Port budgets count from the mean clock arrival at the registers, so the
# registers' edge is taken as the clock's; without this the synthesis adds an
# estimated tree depth to every input and takes it from every output.
set_clock_latency 0 [all_clocks]

# BUILD
synthesize -effort high -stages $reports/stages

# RESULTS
write_netlist $netlist
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
write_register_record $reports/registers.tsv

# CELL AND FLOP COUNT
set cells 0
set flops 0
set gates 0
set area 0.0
array set by_flavour {R 0 L 0 SL 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr cells
    set area [expr {$area + [get_property [get_lib_cells */$master] area]}]
    if {[regexp {^(DFF|SDF)} $master]} { incr flops }
    if {[regexp {^ICG} $master]} { incr gates }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} { incr by_flavour($flavour) }
}
set summary [open $reports/counts.txt w]
puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary "clock_gates $gates"
puts $summary "area_um2 [format %.1f $area]"
foreach flavour {R L SL} {
    puts $summary "share_$flavour [format %.3f [expr {double($by_flavour($flavour)) / $cells}]]"
}
close $summary
