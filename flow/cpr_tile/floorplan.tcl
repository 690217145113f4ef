# OUTLINE
# The netlist's area is counted with every flop as its scan twin.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> size flavour]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
        incr flops
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set row_height 0.27
set width $::env(TILE_CORE_WIDTH)
# The rows were fixed at RTL freeze, so that a new synthesis moves nothing at the top.
set rows $::env(TILE_CORE_ROWS)
set height [expr {$rows * $row_height}]
set margin $::env(TILE_MARGIN)

set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
puts [format "tile outline: %.1f um2 of cells with %d scan flops, core %.3f x %.3f um in %d rows, %.1f%% used" \
    $area $flops $width $height $rows [expr {100 * $area / $width / $height}]]
