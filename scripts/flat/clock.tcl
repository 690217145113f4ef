source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/sinks.tcl

set insertion_max [setting FLAT_INSERTION_MAX]
set skew_max [setting FLAT_SKEW_MAX]

foreach {register reason} [concat $early_sinks $excluded_sinks] {
    if {[get_cells -quiet [list $register]] eq ""} { error "flat: named sink $register is not in the design" }
}

# ARRIVALS
# Every clock pin of a flop or SRAM on clk, in the top and in every tile, at its late rising
# arrival, so that skew compares like with like. The buffer SRAMs' write clock pins have
# checks but no output arc, which leaves them out of the register pins, so every clock pin of
# an SRAM is added.
set sinks [all_registers -clock clk -edge_triggered -clock_pins]
# The register file has a read and a write clock, the single-port SRAM one clock, and every one of
# them must be found on clk.
set macro_pins {}
set clock_pins_of {fakeregfile_128x64 2 fakeram7_128x64 1}
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
if {[llength $macros] == 0} { error "flat: no SRAM in the design" }
foreach macro $macros {
    set master [get_property $macro ref_name]
    if {![dict exists $clock_pins_of $master]} { error "flat: no clock pin count for $master" }
    set found 0
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[get_property $pin is_clock]} { lappend macro_pins $pin; incr found }
    }
    if {$found != [dict get $clock_pins_of $master]} {
        error "flat: [get_full_name $macro] has $found clock pins, [dict get $clock_pins_of $master] expected"
    }
}

set arrivals {}
foreach pin [concat $sinks $macro_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} { error "flat: [get_full_name $pin] has no clock arrival" }
    dict set arrivals [get_full_name $pin] $arrival
}

proc owner {pin} {
    if {[regexp {^(column\[\d+\]\.row\[\d+\]\.u_tile)/} $pin -> tile]} { return $tile }
    return top
}

proc spread {arrivals} {
    set ranked [lsort -real -stride 2 -index 1 $arrivals]
    return [list [lindex $ranked 0] [lindex $ranked 1] [lindex $ranked end-1] [lindex $ranked end]]
}

set checked {}
set later {}
dict for {pin arrival} $arrivals {
    set register [file dirname $pin]
    if {[dict exists $excluded_sinks $register]} continue
    dict set checked $pin $arrival
    if {![dict exists $early_sinks $register]} { dict set later $pin $arrival }
}

# REPORT
set report [file join $out clock_$corner.txt]
set stream [open $report w]
puts $stream [format "%-28s %7s %9s %9s" level sinks earliest latest]
set levels {}
dict for {pin arrival} $checked { dict lappend levels [owner $pin] $pin $arrival }
foreach level [lsort [dict keys $levels]] {
    lassign [spread [dict get $levels $level]] first earliest last latest
    puts $stream [format "%-28s %7d %9.1f %9.1f" $level [expr {[llength [dict get $levels $level]] / 2}] $earliest $latest]
}
close $stream

foreach {register reason} $early_sinks {
    puts [format "flat: early on purpose, %s at %.1f ps: %s" $register [dict get $arrivals $register/CLK] $reason]
}
foreach {register reason} $excluded_sinks {
    puts "flat: left out of the check, $register: $reason"
}

lassign [spread $checked] first earliest last latest
set skew [expr {$latest - $earliest}]
puts [format "flat: %d sinks, earliest %.1f ps at %s, latest %.1f ps at %s" [dict size $checked] $earliest $first $latest $last]
lassign [spread $later] later_first later_earliest later_last later_latest
puts [format "FIGURE insertion_delay_ps_%s %.1f" $corner $latest]
puts [format "FIGURE clock_skew_ps_%s %.1f" $corner $skew]
puts [format "FIGURE clock_skew_without_early_ps_%s %.1f" $corner [expr {$later_latest - $later_earliest}]]
puts "flat: arrivals by level in $report"

# PORT REGISTERS
# The chip's clock spine matches the mean arrival at the stream's port registers, since the port
# budgets count from it.
foreach {side ports} {in {in_valid in_data*} out {out_valid out_data*}} {
    if {$side eq "in"} {
        set pins [get_fanout -from [get_ports $ports] -endpoints_only]
    } else {
        set pins [get_fanin -to [get_ports $ports] -startpoints_only]
    }
    set registers [lsort -unique [lmap pin $pins { get_full_name [get_property $pin instance] }]]
    set clock_pins [lmap register $registers { expr {[dict exists $arrivals $register/CLK] ? "$register/CLK" : [continue]} }]
    if {[llength $clock_pins] == 0} { error "flat: no registers on the $side ports" }
    set sum 0.0
    foreach pin $clock_pins { set sum [expr {$sum + [dict get $arrivals $pin]}] }
    puts [format "FIGURE port_registers_%s_mean_arrival_ps_%s %.1f" $side $corner [expr {$sum / [llength $clock_pins]}]]
    puts [format "flat: %d registers on the %s ports" [llength $clock_pins] $side]
}

set failed 0
if {$latest > $insertion_max} {
    puts [format "flat: insertion_delay_ps_%s is %.1f at %s, over %s" $corner $latest $last $insertion_max]
    set failed 1
}
if {$skew > $skew_max} {
    puts [format "flat: clock_skew_ps_%s is %.1f from %s to %s, over %s" $corner $skew $first $last $skew_max]
    set failed 1
}
if {$failed} { exit 1 }
puts "flat: clock pass"
