source [file dirname [info script]]/load.tcl

# Taps stay in the cell area, as they hold rows that no other cell can use.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || ![physical_only $master]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $macro_area}]
if {$cell_area == 0 || $free <= 0} { error "figure: no cells or no free area in $database" }

puts [format "figure: %.1f um2 of cells in %.1f um2 of free core area of %s" $cell_area $free $level]
report_figure starting_utilization_$level [expr {100.0 * $cell_area / $free}] >=
