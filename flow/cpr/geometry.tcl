# The flow sources its hooks inside a procedure, so what the procedures below read is global.
global columns edge east_edge group_width die_width buffer_width face_gap back_gap pin_gap buffer_bottom

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# MASTERS
set tile [$db findMaster cpr_tile]
set buffer [$db findMaster fakeregfile_128x64]
set pilot [$db findMaster fakeram7_128x64]
foreach {name master} [list tile $tile buffer $buffer pilot $pilot] {
  if {$master eq "NULL"} { error "geometry: no LEF for the $name macro" }
  set ${name}_width [expr {[$master getWidth] / double($dbu)}]
  set ${name}_height [expr {[$master getHeight] / double($dbu)}]
}

# Macros sit on a grid that keeps rows, M4 and M5 tracks and the tiles' pins aligned.
set x_grid 0.432
set y_grid 2.16
set columns 8
set rows 2
set halo $::env(CPR_MACRO_HALO)

proc snap_up {value grid} { return [expr {ceil($value / $grid - 1e-6) * $grid}] }
proc snap_down {value grid} { return [expr {floor($value / $grid + 1e-6) * $grid}] }

# TILE ARRAY
set column_pitch [snap_up [expr {$tile_width + $::env(CPR_COLUMN_CHANNEL)}] $x_grid]
set column_channel [expr {$column_pitch - $tile_width}]
# The west edge keeps a channel for the trunk, the APB and reset wires and the sequencer.
set edge [snap_up $::env(CPR_EDGE_CHANNEL) $x_grid]
set east_edge [snap_up $::env(CPR_EAST_CHANNEL) $x_grid]
set row_pitch [snap_up [expr {$tile_height + $::env(CPR_ROW_CHANNEL)}] $y_grid]
set row_channel [expr {$row_pitch - $tile_height}]
set south_strip $::env(CPR_SOUTH_STRIP)
set array_top [expr {$south_strip + ($rows - 1) * $row_pitch + $tile_height}]
set die_width [expr {$edge + ($columns - 1) * $column_pitch + $tile_width + $east_edge}]

# NORTH STRIP
# A band above the tiles holds the column sums, the broadcast and the settings copies. Above it
# one row holds every SRAM: each column's buffers stand over their column, and the pilot store with
# the control block stands in the middle. The read, correction and output registers fill the gaps
# between the buffers, and a band of a few rows along the north edge reaches the output pins.
set north_band $::env(CPR_NORTH_BAND)
set least_height [snap_up [expr {$array_top + $::env(CPR_MIDDLE_BAND) + $buffer_height + $north_band}] $y_grid]
set buffer_bottom [snap_down [expr {$least_height - $north_band - $buffer_height}] 0.048]
set buffer_top [expr {$buffer_bottom + $buffer_height}]

# A column's group holds its three buffers. Word 0 and word 1 face their pins into the face gap,
# word 2 faces its pins into the pin gap that ends the group. Groups west of the pilot store run
# in that order from west to east, and groups east of it are mirrored, so that the pin gaps of the
# two middle groups face the pilot store's pins and the control block.
set words $::env(CPR_BUFFER_WORDS)
set face_gap $::env(CPR_FACE_GAP)
set pin_gap $::env(CPR_PIN_GAP)
set back_gap $::env(CPR_BACK_GAP)
set group_width [expr {$words * $buffer_width + $face_gap + $back_gap + $pin_gap}]
set pilot_x [expr {$edge + $columns / 2 * $group_width}]
set control_x [expr {$pilot_x + $pilot_width}]
set control_gap [expr {$die_width - $edge - $east_edge - $columns * $group_width - $pilot_width}]
if {$words != 3 || $control_gap < 0} {
  error "geometry: $words buffers a column and a control gap of $control_gap um do not fit the SRAM row"
}

proc group_x {column} {
  global columns edge east_edge group_width die_width
  if {$column < $columns / 2} { return [expr {$edge + $column * $group_width}] }
  return [expr {$die_width - $edge - ($columns - $column) * $group_width}]
}

# Offsets of the words from the group's west end, with their orientations, for a western group.
proc word_place {column word} {
  global columns buffer_width face_gap back_gap pin_gap group_width buffer_bottom
  set offsets [list 0 [expr {$buffer_width + $face_gap}] [expr {2 * $buffer_width + $face_gap + $back_gap}]]
  set orients {MY R0 MY}
  set offset [lindex $offsets $word]
  set orient [lindex $orients $word]
  if {$column >= $columns / 2} {
    set offset [expr {$group_width - $offset - $buffer_width}]
    set orient [expr {$orient eq "MY" ? "R0" : "MY"}]
  }
  return [list [expr {[group_x $column] + $offset}] $buffer_bottom $orient]
}

# Buffer c_w holds word w of column c.
proc buffer_index {inst} {
  set name [$inst getName]
  if {[regexp {u_buffer[^0-9]*(\d+)[^0-9]+(\d+)} $name -> column word]} { return [list $column $word] }
  error "geometry: no column and word in $name"
}

# Tile t sits in column t mod 8 and row t / 8.
proc macro_index {inst} {
  set name [$inst getName]
  if {[regexp {column[^0-9]*(\d+)[^0-9]+row[^0-9]*(\d+)} $name -> column row]} { return [expr {$column + 8 * $row}] }
  error "geometry: no tile index in $name"
}

set middle [expr {$die_width / 2}]
