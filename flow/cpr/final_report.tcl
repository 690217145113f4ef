# The platform gives M8 and M9 no resistance, and the drop analysis stops on the straps there.
# These are the extraction rules' values per square.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# GRID AT THE TILE CORNERS
# Where an M6 strap of a channel runs along a tile's bottom or top edge, the grid leaves a via to
# M7, or the strap's end, 16 nm from the tile's corner, which breaks the corner spacing to the
# tile's obstruction. Such a via goes, and such a strap end is cut back by 0.1 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round(0.05 * $dbu)}]
set cut [expr {round(0.1 * $dbu)}]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cpr_tile"} { lappend tiles [$inst getBBox] }
}

proc near_tile {box tiles gap} {
  foreach tile $tiles {
    set dx [expr {max([$tile xMin] - [$box xMax], [$box xMin] - [$tile xMax])}]
    set dy [expr {max([$tile yMin] - [$box yMax], [$box yMin] - [$tile yMax])}]
    if {$dx < $gap && $dy < $gap && ($dx >= 0 || $dy >= 0)} { return $tile }
  }
  return ""
}

set removed 0
set trimmed 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || ![string match via6_7* [$via getName]]} continue
        if {[near_tile $box $tiles $gap] eq ""} continue
        odb::dbSBox_destroy $box
        incr removed
        continue
      }
      if {[[$box getTechLayer] getName] ne "M6"} continue
      set tile [near_tile $box $tiles $gap]
      if {$tile eq ""} continue
      set x_min [$box xMin]
      set x_max [$box xMax]
      if {[$tile xMin] >= $x_max} {
        set x_max [expr {$x_max - $cut}]
      } elseif {$x_min >= [$tile xMax]} {
        set x_min [expr {$x_min + $cut}]
      } else {
        continue
      }
      odb::dbSBox_create $wire [$box getTechLayer] $x_min [$box yMin] $x_max [$box yMax] [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr trimmed
    }
  }
}
puts "final: $removed vias removed and $trimmed M6 strap ends cut back at the tile corners"

# FENCES
# The fences served placement only. With them in the database, OpenROAD's check_placement stops
# with a range error, so the final database leaves them out.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] { $group removeInst $inst }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
