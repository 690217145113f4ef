source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(STAGE)
set out $::env(OUT)
load_design $stage.odb $stage.sdc

if {[string index $stage 0] >= 4} { set_propagated_clock [all_clocks] }
if {[string index $stage 0] >= 5} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
} else {
    estimate_parasitics -placement
}

# TIMING
puts "stage $stage"
puts "wns [format %.1f [sta::worst_slack -max]]"
puts "tns [format %.1f [sta::total_negative_slack -max]]"
puts "hold [format %.1f [sta::worst_slack -min]]"
report_checks -path_delay max -group_path_count 20 -format end > $out/$stage.ends.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $out/$stage.paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/$stage.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/$stage.limits.txt

# CELLS AND AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set flops 0
set slvt 0
set area 0.0
set physical 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    if {[string match TAPCELL* [$master getName]]} {
        set physical [expr {$physical + $size}]
        continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[regexp {^(DFF|SDF)} [$master getName]]} { incr flops }
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts "cells $cells"
puts "flops $flops"
puts "area [format %.1f $area]"
puts "slvt_share [format %.1f [expr {100.0 * $slvt / $cells}]]"
puts "utilization [format %.1f [expr {100 * ($area + $physical) / $core_area}]]"
puts "core [format %.3f [expr {double([$core dx]) / $dbu}]] x [format %.3f [expr {double([$core dy]) / $dbu}]]"

# DEF AND LIBRARY VIEWS FOR THE PICTURES
write_def $out/$stage.def
set lefs [open $out/lefs.txt w]
puts $lefs [concat $::env(TECH_LEF) $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]]
close $lefs

# CLOCK GATES AND SCAN CHAINS
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Scan inputs and the chain's output port ahead of them, through buffers and inverters that repair put in.
proc next_scan_pins {net output} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            set master [[[$iterm getInst] getMaster] getName]
            if {$pin eq "SI"} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $output} { lappend found $bterm }
        }
    }
    return $found
}

set gated 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master]} continue
    if {[string match SDF* $master]} { incr scan_flops }
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} { incr gated; break }
        set through [$cell findITerm A]
        if {$through eq "NULL"} break
        set net [$through getNet]
    }
}
puts "gated_flops [format %.1f [expr {100.0 * $gated / $flops}]]"

# Chains are stitched after global placement.
set chains [expr {[string index $stage 0] >= 3 && [info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : ""}]
set chained 0
foreach {clock input output} $chains {
    set net [[$block findBTerm $input] getNet]
    set length 0
    while 1 {
        set next [next_scan_pins $net $output]
        if {[llength $next] != 1} { error "scan check: chain from $input forks or breaks after $length flops" }
        set pin [lindex $next 0]
        if {[string match *dbBTerm* $pin]} break
        incr length
        set net [[[$pin getInst] findITerm QN] getNet]
        if {$net eq "NULL" || $length > $scan_flops} { error "scan check: chain from $input breaks after $length flops" }
    }
    puts "chain $input $output $length"
    incr chained $length
}
if {[llength $chains] && $chained != $scan_flops} {
    error "scan check: $chained of $scan_flops scan flops are on the chains"
}
