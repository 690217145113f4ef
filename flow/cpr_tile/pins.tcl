set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# FREE M5 TRACKS
# Edge pins sit on every second M5 track, clear of the grid's M5 straps found in the database.
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
            lappend straps [list [expr {double([$box xMin]) / $dbu - 0.1}] [expr {double([$box xMax]) / $dbu + 0.1}]]
        }
    }
}

set track_offset 0.012
set track_pitch 0.048
set corner 1.0
set free {}
for {set x $track_offset} {$x < $die_width - $corner} {set x [expr {$x + 2 * $track_pitch}]} {
    if {$x < $corner} continue
    set clear 1
    foreach strap $straps {
        if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} { set clear 0; break }
    }
    if {$clear} { lappend free $x }
}

proc bits {name first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

# Pins are spread evenly over the free tracks, west to east in the order given.
proc place_edge {names y free} {
    set count [llength $names]
    set slots [llength $free]
    if {$count > $slots} { error "pins: $count pins and only $slots free M5 tracks on the edge" }
    set index 0
    foreach name $names {
        set slot [expr {int(round(($index + 0.5) * $slots / double($count) - 0.5))}]
        place_pin -pin_name $name -layer M5 -location [list [lindex $free $slot] $y] -force_to_die_boundary
        incr index
    }
}

# SOUTH EDGE
# Stream in lane and bit order, so that the top's buses run straight up to the tile.
set lanes [expr {[llength [get_ports {in_data[*]}]] / 32}]
set south [list {scan_in[0]}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    if {$lane == $lanes / 2} { lappend south in_valid scan_en }
    lappend south {*}[bits in_data [expr {32 * $lane}] [expr {32 * $lane + 31}]]
}
if {$lanes == 1} { lappend south in_valid scan_en }
lappend south {scan_in[1]}
place_edge $south 0 $free

# NORTH EDGE
# Each lane's rotated symbol and decision above its own half, shared ports between them.
set dec_bits [expr {[llength [get_ports {out_dec[*]}]] / $lanes}]
set shared [list out_rot_valid out_dec_valid out_err_valid {*}[bits out_err 0 16] in_clear \
    {*}[bits in_cos 0 9] {*}[bits in_sin 0 9] {*}[bits in_inv_scale 0 7] \
    {*}[bits in_radius_sq 0 9] {*}[bits in_clip_max 0 3]]
set north [list {scan_out[0]}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    if {$lane == $lanes / 2} { lappend north {*}$shared }
    lappend north {*}[bits out_rot_data [expr {32 * $lane}] [expr {32 * $lane + 31}]]
    lappend north {*}[bits out_dec [expr {$dec_bits * $lane}] [expr {$dec_bits * $lane + $dec_bits - 1}]]
}
if {$lanes == 1} { lappend north {*}$shared }
lappend north {scan_out[1]}
# The clock enters at the middle of the north edge, so that the columns abut and the top reaches
# the pin from the band above the tile.
set north [linsert $north [expr {[llength $north] / 2}] clk]
place_edge $north $die_height $free

# Every port must now have a place.
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 }
    }
    if {!$placed} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins: no place for [join $unplaced {, }]" }
puts "pins: [llength $south] south, [llength $north] north"
