source [file dirname [info script]]/load.tcl

set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
if {$cells == 0} { error "figure: no standard cell in $database" }

puts "figure: $slvt of $cells cells of $level are SLVT"
report_figure slvt_share_$level [expr {100.0 * $slvt / $cells}] <=
