source [file dirname [info script]]/load.tcl

# CELLS OF THIS LEVEL
# Macros (the SRAMs and any hardened block) are counted apart from the standard cells.
set cells 0
set slvt 0
set macros [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master]} continue
    if {[$master isBlock]} {
        dict incr macros [$master getName]
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
if {$cells == 0} { error "figure: no standard cell in $database" }
puts "figure: $slvt of $cells cells of [$block getName] are SLVT, fill, taps, decap and macros left out"

if {[info exists ::env(FIGURE_COUNTS)] && $::env(FIGURE_COUNTS) ne ""} {
    set handle [open $::env(FIGURE_COUNTS) w]
    puts $handle "[$block getName] $cells $slvt"
    close $handle
}

# HARDENED BLOCKS
# Each instance of a block whose counts are given adds that block's own cells.
set all_cells $cells
set all_slvt $slvt
if {[info exists ::env(FIGURE_BLOCK_COUNTS)]} {
    foreach file $::env(FIGURE_BLOCK_COUNTS) {
        set handle [open $file]
        set counts [string trim [read $handle]]
        close $handle
        if {![regexp {^(\S+) (\d+) (\d+)$} $counts -> name block_cells block_slvt]} {
            error "figure: cannot parse the counts in $file"
        }
        if {![dict exists $macros $name]} { error "figure: no instance of $name in $database" }
        set copies [dict get $macros $name]
        dict unset macros $name
        puts "figure: $name counted $copies times, $block_slvt SLVT of $block_cells cells each"
        incr all_cells [expr {$copies * $block_cells}]
        incr all_slvt [expr {$copies * $block_slvt}]
    }
}
dict for {name copies} $macros {
    puts "figure: macro $name left out, $copies in all"
}

if {$all_cells != $cells} {
    puts "figure: $all_slvt of $all_cells cells of $level are SLVT"
}
report_figure slvt_share_$level [expr {100.0 * $all_slvt / $all_cells}] <=
