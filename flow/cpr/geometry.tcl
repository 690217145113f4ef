# The flow sources its hooks inside a procedure, so what the procedures below read is global.
global columns pair_pitch first_pair buffer_width face_gap buffer_bottom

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
set edge [snap_up $column_channel $x_grid]
set row_pitch [snap_up [expr {$tile_height + $::env(CPR_ROW_CHANNEL)}] $y_grid]
set row_channel [expr {$row_pitch - $tile_height}]
set south_strip $::env(CPR_SOUTH_STRIP)
set array_top [expr {$south_strip + ($rows - 1) * $row_pitch + $tile_height}]
set die_width [expr {2 * $edge + ($columns - 1) * $column_pitch + $tile_width}]

# NORTH STRIP
# A band above the tiles holds the pilot store and the control block in the middle, with the
# broadcast, the column sums and the settings copies across it. The buffers stand upright above
# it in one row, each tile's pair facing its pins into a gap between them, and the correction and
# output registers fill a band along the north edge.
set buffer_bottom [snap_up [expr {$array_top + $::env(CPR_MIDDLE_BAND)}] $y_grid]
set buffer_top [expr {$buffer_bottom + $buffer_height}]
set least_height [snap_up [expr {$buffer_top + $::env(CPR_NORTH_BAND)}] $y_grid]

# The 16 pairs share the die width. The backs of neighbouring pairs stand a small gap apart and
# the rest goes to the gaps between the faces.
set back_gap $::env(CPR_BACK_GAP)
set pair_count [expr {$columns * $rows}]
set face_gap [snap_down [expr {($die_width - 2 * $pair_count * $buffer_width - ($pair_count + 1) * $back_gap) / $pair_count}] 0.048]
set pair_pitch [expr {2 * $buffer_width + $face_gap + $back_gap}]
set pair_span [expr {2 * $buffer_width + $face_gap}]
set first_pair [snap_down [expr {($die_width - $pair_count * $pair_pitch + $back_gap) / 2}] 0.048]

# Pair 2c holds the words of tile c and pair 2c + 1 those of tile c + 8, both above column c.
proc pair_x {index} {
  global columns pair_pitch first_pair
  set pair [expr {2 * ($index % $columns) + $index / $columns}]
  return [expr {$first_pair + $pair * $pair_pitch}]
}

# Word 0 is mirrored so that both words face the gap. Their pins sit on M4 tracks (offset 0.012,
# pitch 0.048) only when the SRAM's y is a multiple of 0.048.
proc buffer_place {index word} {
  global buffer_width face_gap buffer_bottom
  set x [pair_x $index]
  if {$word} {
    return [list [expr {$x + $buffer_width + $face_gap}] $buffer_bottom R0]
  }
  return [list $x $buffer_bottom MY]
}

# Buffer t_w holds word w of tile t.
proc buffer_index {inst} {
  set name [$inst getName]
  if {[regexp {u_buffer[^0-9]*(\d+)[^0-9]+(\d+)} $name -> index word]} { return [list $index $word] }
  error "geometry: no tile and word in $name"
}

# Tile t sits in column t mod 8 and row t / 8.
proc macro_index {inst} {
  set name [$inst getName]
  if {[regexp {column[^0-9]*(\d+)[^0-9]+row[^0-9]*(\d+)} $name -> column row]} { return [expr {$column + 8 * $row}] }
  error "geometry: no tile index in $name"
}

set middle [expr {$die_width / 2}]
