source [file dirname [info script]]/load.tcl

set pending {}
set stream [open [readable [setting FLAT_PENDING]]]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+)} $line -> key]} { lappend pending $key }
}
close $stream

# TILE BUDGETS
# The top's share of each tile port is read from the tile's own constraints, which are run in a
# scratch interpreter that only records the port delays. A later delay on a port replaces an
# earlier one, as in the constraints themselves.
set tile_sdc [readable [setting FLAT_TILE_SDC]]
set recorded {}
proc record_delay {direction args} {
    global recorded
    set index [lsearch -exact $args -max]
    if {$index < 0} return
    set max [lindex $args $index+1]
    set ports [lindex $args end]
    if {[lindex $ports 0] ne "ports"} { error "flat: a $direction delay of the tile names no ports: $ports" }
    lappend recorded [list $direction [lindex $ports 1] $max]
}
set uncertainty ""
proc record_uncertainty {args} {
    global uncertainty
    set index [lsearch -exact $args -setup]
    if {$index >= 0} { set uncertainty [lindex $args $index+1] }
}
set constant {}
proc record_constant {value ports} {
    global constant
    lappend constant {*}[lindex $ports 1]
}
interp create scratch
foreach command {create_clock set_timing_derate set_driving_cell
                 set_load source set_false_path set_max_delay set_multicycle_path} {
    scratch eval [list proc $command args {}]
}
scratch eval {
    proc get_ports {patterns} { return [list ports $patterns] }
    proc all_outputs {} { return [list ports out_*] }
    proc get_clocks {names} { return $names }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
}
scratch alias set_input_delay record_delay input
scratch alias set_output_delay record_delay output
scratch alias set_clock_uncertainty record_uncertainty
scratch alias set_case_analysis record_constant
set stream [open $tile_sdc]
scratch eval [read $stream]
close $stream
set period [scratch eval {set period}]
interp delete scratch
if {![llength $recorded]} { error "flat: $tile_sdc sets no port delay" }
if {$uncertainty eq ""} { error "flat: $tile_sdc sets no setup uncertainty" }
puts "flat: tile period $period ps, setup uncertainty $uncertainty ps, [llength $recorded] port delays"

proc share_of {name direction} {
    global recorded
    set share ""
    foreach entry $recorded {
        lassign $entry kind patterns max
        if {$kind ne $direction} continue
        foreach pattern $patterns {
            if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} { set share $max }
        }
    }
    return $share
}

# CLOCK AT EACH TILE
# The tile's constraints count from the clock at its registers: an input delay from the late
# arrival, an output delay from the early one. Their means over each tile's registers stand in
# for the reference register that the tile's own sign-off picks. Clock gates are no registers there.
set late_sum {}
set early_sum {}
set clock_count {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {![regexp {^(column\[\d+\]\.row\[\d+\]\.u_tile)/} [get_full_name $pin] -> tile]} continue
    if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e6} { error "flat: [get_full_name $pin] has no clock arrival" }
    dict incr clock_count $tile
    foreach {sum value} [list late_sum $late early_sum $early] {
        dict set $sum $tile [expr {[dict exists [set $sum] $tile] ? [dict get [set $sum] $tile] + $value : $value}]
    }
}
if {[dict size $clock_count] != 16} { error "flat: registers found in [dict size $clock_count] tiles, 16 expected" }

# TOP'S USE OF EACH PORT
# An input's use is its latest arrival at the tile pin after the tile's clock. An output's is what
# the top takes of the period after the pin's required time, uncertainty left aside. Both compare
# with the delays of the tile's constraints.
proc finite {value} { expr {$value ne "" && $value ne "INF" && abs($value) < 1e6} }
set worst {}
set untimed {}
foreach tile $tiles {
    set name [get_full_name $tile]
    set late [expr {[dict get $late_sum $name] / [dict get $clock_count $name]}]
    set early [expr {[dict get $early_sum $name] / [dict get $clock_count $name]}]
    foreach pin [get_pins -of_objects $tile] {
        set port [file tail [get_full_name $pin]]
        if {$port in [concat clk VDD VSS $constant]} continue
        set direction [expr {[get_property $pin direction] eq "input" ? "input" : "output"}]
        set share [share_of $port $direction]
        if {$share eq ""} { error "flat: the tile's constraints set no $direction delay on $port" }
        set group [regsub {\[\d+\]$} $port ""]
        set use ""
        foreach edge {rise fall} {
            set arrival [get_property $pin arrival_max_$edge]
            set slack [get_property $pin slack_max_$edge]
            if {![finite $arrival] || ![finite $slack]} continue
            if {$direction eq "input"} {
                set value [expr {$arrival - $late}]
            } else {
                set value [expr {$period + $early - $uncertainty - ($arrival + $slack)}]
            }
            if {$use eq "" || $value > $use} { set use $value }
        }
        if {$use eq ""} { dict incr untimed $group; continue }
        if {![dict exists $worst $group] || $use > [lindex [dict get $worst $group] 0]} {
            dict set worst $group [list $use $share "$name/$port"]
        }
    }
}
dict for {group count} $untimed {
    puts "flat: $count pins of $group have no timed setup path in this mode"
}

# REPORT
set failed 0
puts [format "flat: %-15s %9s %9s  %s" ports "use ps" "share ps" "worst pin"]
foreach group [lsort [dict keys $worst]] {
    lassign [dict get $worst $group] use share pin
    puts [format "flat: %-15s %9.1f %9.1f  %s" $group $use $share $pin]
    puts [format "FIGURE flat_top_use_ps_%s %.1f" $group $use]
    if {$use > $share} {
        set key flat_budget_$group
        if {$key in $pending} {
            puts [format "flat: the top takes %.1f ps of %s against its share of %.1f ps, listed in signoff/pending" $use $group $share]
        } else {
            puts [format "flat: the top takes %.1f ps of %s against its share of %.1f ps at %s" $use $group $share $pin]
            set failed 1
        }
    }
}
if {![dict size $worst]} { error "flat: no tile port has a timed path" }

if {$failed} { exit 1 }
puts "flat: budgets pass"
