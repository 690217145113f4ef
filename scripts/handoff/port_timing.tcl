source [file dirname [info script]]/../flat/load.tcl

proc ps {time} { format %.2f [expr {[sta::time_ui_sta $time] * 1e12}] }

proc worst_path {side args} {
    set path [lindex [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} { error "port timing: no $side path [join $args]" }
    return $path
}

proc end_arrival {path} { get_property [lindex [get_property $path points] end] arrival }

# The timing models count no clock uncertainty and launch an input at the clock's edge on its
# pin, so the sampled ports are timed the same way here.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

set sample [setting HANDOFF_SAMPLE]
set outputs {}

# INPUT SETUP AND HOLD
# Setup is the data delay to the worst register, less its clock arrival, plus its setup time,
# which is the period less the slack. Hold is the negated hold slack.
dict for {clock ports} $sample {
    set period [get_property [get_clocks $clock] period]
    puts "CLOCK $clock period [format %.2f $period]"
    foreach name $ports {
        set port [get_ports -quiet $name]
        if {$port eq ""} { error "port timing: no port $name" }
        if {[get_property $port direction] ne "input"} {
            lappend outputs $clock $name
            continue
        }
        set_input_delay 0 -clock $clock $port
        set setup [worst_path max -from $port -to [get_clocks $clock]]
        set hold [worst_path min -from $port -to [get_clocks $clock]]
        puts "PORT $name $clock setup [format %.2f [expr {$period - [ps [get_property $setup slack]]}]]"
        puts "PORT $name $clock hold [format %.2f [expr {-[ps [get_property $hold slack]]}]]"
    }
}

# CLOCK INSERTION
# Latest and earliest arrival at every register of a clock, and at the registers that its input
# and output ports load or are driven from.
set groups {
    clk {in {in_valid in_data*} out {out_valid out_data*}}
    pclk {in {paddr* psel penable pwrite pwdata*} out {prdata* pready pslverr}}
}
set register_sets {}
dict for {clock sides} $groups {
    set clock_pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        dict set clock_pins [get_full_name [get_property $pin instance]] $pin
    }
    lappend register_sets $clock all [dict values $clock_pins]
    dict for {side names} $sides {
        if {$side eq "in"} {
            set ends [get_fanout -from [get_ports $names] -endpoints_only]
        } else {
            set ends [get_fanin -to [get_ports $names] -startpoints_only]
        }
        set pins {}
        foreach end $ends {
            set register [get_full_name [get_property $end instance]]
            if {[dict exists $clock_pins $register]} { lappend pins [dict get $clock_pins $register] }
        }
        if {![llength $pins]} { error "port timing: no $clock registers on the $side ports" }
        lappend register_sets $clock $side [lsort -unique $pins]
    }
}

proc insertion {register_sets derate} {
    foreach {clock side pins} $register_sets {
        set late {}
        set early {}
        foreach pin $pins {
            set max [get_property $pin arrival_max_rise]
            set min [get_property $pin arrival_min_rise]
            if {$max eq "" || $min eq "" || abs($max) > 1e6 || abs($min) > 1e6} {
                error "port timing: [get_full_name $pin] has no clock arrival"
            }
            lappend late $max
            lappend early $min
        }
        puts [format "INSERTION %s %s %s registers %d earliest %.2f latest %.2f mean %.2f" $clock $side $derate \
            [llength $pins] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
    }
}

# WITH AND WITHOUT THE DERATE
# The models give the clock to output arcs and the clock tree paths without the derate, which the parent's own
# derate then covers as it does any cell's, so both are timed once more without it.
foreach {derate} {derated plain} {
    if {$derate eq "plain"} { unset_timing_derate }
    insertion $register_sets $derate
    foreach {clock name} $outputs {
        set port [get_ports $name]
        set late [worst_path max -from [get_clocks $clock] -to $port]
        set early [worst_path min -from [get_clocks $clock] -to $port]
        puts "PORT $name $clock clock_to_output_max_$derate [ps [end_arrival $late]]"
        puts "PORT $name $clock clock_to_output_min_$derate [ps [end_arrival $early]]"
    }
}
foreach {clock name} $outputs {
    puts [format "LOAD %s %.3f" $name [expr {[sta::port_ext_pin_cap [get_ports $name] max] * 1e15}]]
}
puts "port timing: done"
