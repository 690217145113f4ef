source $::env(CPR_FLOW_DIR)/geometry.tcl

proc to_dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# CHANNELS BETWEEN TILES
# Nothing of the top's own logic belongs between the tiles. Repair buffers put there pulled the
# buses down from M7 over the tiles into the channels, whose few tracks then overflowed. The rows
# there go, with their taps, and a blockage keeps the placer out. Abutted columns leave none; the
# west channel beside the upper row is blocked, and beside the lower row it holds the sequencer.
set die_width_dbu [[$block getDieArea] xMax]
set spans [list [list $south_strip [expr {$south_strip + $tile_height}]] [list [expr {$south_strip + $row_pitch}] $array_top]]
set boxes {}
foreach span $spans {
  lassign $span low high
  for {set column 0} {$column < $columns} {incr column} {
    set left [to_dbu [expr {$edge + $column * $column_pitch + $tile_width}]]
    set right [expr {$column == $columns - 1 ? $die_width_dbu : [to_dbu [expr {$edge + ($column + 1) * $column_pitch}]]}]
    if {$right > $left} { lappend boxes [list $left [to_dbu $low] $right [to_dbu $high]] }
  }
}
lassign [lindex $spans 1] low high
lappend boxes [list 0 [to_dbu $low] [to_dbu $edge] [to_dbu $high]]

proc inside {box x_min y_min x_max y_max} {
  lassign $box left bottom right top
  return [expr {$x_min >= $left && $x_max <= $right && $y_min >= $bottom && $y_max <= $top}]
}

set removed_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} && ![string match TAPCELL* [[$inst getMaster] getName]]} continue
  set bbox [$inst getBBox]
  foreach box $boxes {
    if {[inside $box [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]} {
      odb::dbInst_destroy $inst
      incr removed_cells
      break
    }
  }
}

set removed_rows 0
foreach row [$block getRows] {
  set bbox [$row getBBox]
  foreach box $boxes {
    if {[inside $box [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]} {
      odb::dbRow_destroy $row
      incr removed_rows
      break
    }
  }
}

foreach box $boxes { odb::dbBlockage_create $block {*}$box }
puts "channels: [llength $boxes] channels blocked, $removed_rows rows and $removed_cells taps and end caps removed"

# SRAM PIN GAPS
# Every SRAM has its pins on one edge. The placer filled the space up to the pins with logic, and
# routing overflowed at them. A soft blockage along each pin edge keeps the placer's logic out and
# leaves room for repair buffers, while the rest of each gap takes the column's read, correction
# and output registers.
set pin_strip $::env(CPR_PIN_STRIP)
set gaps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master ne $buffer && $master ne $pilot} continue
  set box [$inst getBBox]
  # Unturned, the pins are on the west edge.
  if {[$inst getOrient] eq "R0"} {
    set strip [odb::dbBlockage_create $block [expr {[$box xMin] - [to_dbu $pin_strip]}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set strip [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + [to_dbu $pin_strip]}] [$box yMax]]
  }
  $strip setSoft
  incr gaps
}
puts "channels: $gaps soft blockages at SRAM pins"
