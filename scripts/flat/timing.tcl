source [file dirname [info script]]/load.tcl

set pending {}
set pending_file [readable [setting FLAT_PENDING]]
set stream [open $pending_file]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+)} $line -> key]} { lappend pending $key }
}
close $stream

proc ns {time} { format %.4f [expr {[sta::time_ui_sta $time] * 1e9}] }

proc path_ends {path} {
    return "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}

# The port budgets count from the mean arrival over every register of the flat netlist,
# tiles included, and not over the top's own registers as at sign-off of the top alone.
set reference [lindex [at_mean_arrival clk] end]
puts [format "flat: clk port budgets count from %s at %.1f ps" [get_full_name $reference] [get_property $reference arrival_max_rise]]

# TILE BOUNDARY
# A path crosses the boundary when it passes a tile's pin. The clock pins carry no data.
set boundary [get_pins -of_objects $tiles -filter "name != clk"]
puts "flat: [llength $boundary] tile pins"

# SLACK
set report [file join $out timing_${mode}_${corner}.txt]
set failed 0
foreach {check side} {setup max hold min} {
    set name flat_${check}_slack_ns_${mode}_${corner}
    set worst [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $worst]} { error "flat: no constrained $check path" }
    set worst [lindex $worst 0]
    set slack [ns [get_property $worst slack]]
    puts "FIGURE $name $slack"
    puts "FIGURE flat_${check}_tns_ns_${mode}_${corner} [ns [total_negative_slack -$side]]"
    puts "flat: worst $check path from [path_ends $worst]"

    set crossing [lindex [find_timing_paths -through $boundary -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$crossing eq ""} { error "flat: no $check path crosses a tile boundary" }
    puts "FIGURE ${name}_boundary [ns [get_property $crossing slack]]"
    puts "flat: worst $check path across the boundary from [path_ends $crossing]"

    # Hold may not fall below release 2.0's figure at either grade, which the faster grade must not
    # give away.
    set floor [expr {$check eq "hold" ? $::env(FLAT_HOLD_FLOOR) : 0}]
    if {$slack < $floor} {
        if {$name in $pending} {
            puts "flat: $name is $slack ns, listed in signoff/pending"
        } else {
            puts "flat: $name is $slack ns at [get_full_name [get_property $worst endpoint]], below $floor and not listed in signoff/pending"
            set failed 1
        }
    }

    with_output_to_variable paths {
        puts "# [string toupper $check], ALL PATHS"
        report_checks -path_delay $side -group_path_count 30 -endpoint_path_count 1 -format summary
        report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
        puts "# [string toupper $check], ACROSS A TILE BOUNDARY"
        report_checks -through $boundary -path_delay $side -group_path_count 30 -endpoint_path_count 1 -format summary
        report_checks -through $boundary -path_delay $side -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
    }
    set stream [open $report [expr {$check eq "setup" ? "w" : "a"}]]
    puts $stream $paths
    close $stream
}
puts "flat: paths in $report"

if {$failed} { exit 1 }
puts "flat: timing pass"
