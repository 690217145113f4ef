source $::env(CPR_FLOW_DIR)/geometry.tcl

proc to_dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# CHANNELS BETWEEN TILES
# Nothing of the top's own logic belongs between the tiles. Repair buffers put there pulled the
# buses down from M7 over the tiles into the channels, whose few tracks then overflowed. The rows
# there go, with their taps, and a blockage keeps the placer out. The west channel beside the lower
# row stays, since it holds the sequencer's fence.
set die_width_dbu [[$block getDieArea] xMax]
set spans [list [list $south_strip [expr {$south_strip + $tile_height}]] [list [expr {$south_strip + $row_pitch}] $array_top]]
set boxes {}
foreach span $spans {
  lassign $span low high
  for {set column 0} {$column < $columns} {incr column} {
    set left [expr {$edge + $column * $column_pitch + $tile_width}]
    lappend boxes [list [to_dbu $left] [to_dbu $low] [expr {min([to_dbu [expr {$left + $column_channel}]], $die_width_dbu)}] [to_dbu $high]]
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
# Each buffer pair faces its pins into a gap of about 3 um, and the pilot store faces the control
# block. The placer filled both with logic up to the pins, and routing overflowed at their mouths.
# Soft blockages there keep the placer's logic out and leave room for repair buffers.
set pin_strip 5.0
set gaps 0
for {set pair 0} {$pair < $columns * $rows} {incr pair} {
  set left [expr {$first_pair + $pair * $pair_pitch + $buffer_width}]
  set gap [odb::dbBlockage_create $block [to_dbu $left] [to_dbu $buffer_bottom] [to_dbu [expr {$left + $face_gap}]] [to_dbu $buffer_top]]
  $gap setSoft
  incr gaps
}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $pilot} continue
  set box [$inst getBBox]
  set strip [odb::dbBlockage_create $block [expr {[$box xMin] - [to_dbu $pin_strip]}] [$box yMin] [$box xMin] [$box yMax]]
  $strip setSoft
  incr gaps
}
puts "channels: $gaps soft blockages at SRAM pins"

