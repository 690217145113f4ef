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

# TILE ARRAY
set column_pitch [expr {ceil(($tile_width + $::env(CPR_COLUMN_CHANNEL)) / $x_grid - 1e-6) * $x_grid}]
set column_channel [expr {$column_pitch - $tile_width}]
set edge [expr {ceil($column_channel / $x_grid - 1e-6) * $x_grid}]
set row_pitch [expr {ceil(($tile_height + $::env(CPR_ROW_CHANNEL)) / $y_grid - 1e-6) * $y_grid}]
set row_channel [expr {$row_pitch - $tile_height}]
set south_strip $::env(CPR_SOUTH_STRIP)
set array_top [expr {$south_strip + ($rows - 1) * $row_pitch + $tile_height}]
set die_width [expr {2 * $edge + ($columns - 1) * $column_pitch + $tile_width}]

# NORTH STRIP
# The buffers stand upright between a band for the broadcast and column sums (south) and the output registers (north).
set north_strip [expr {$::env(CPR_MIDDLE_BAND) + $buffer_height + $::env(CPR_NORTH_BAND)}]
set least_height [expr {ceil(($array_top + $north_strip) / $y_grid - 1e-6) * $y_grid}]

# Tile t sits in column t mod 8 and row t / 8, and buffer t holds its words.
proc macro_index {inst} {
  set name [$inst getName]
  if {[regexp {column[^0-9]*(\d+)[^0-9]+row[^0-9]*(\d+)} $name -> column row]} { return [expr {$column + 8 * $row}] }
  if {[regexp {u_buffer[^0-9]*(\d+)} $name -> index]} { return $index }
  error "geometry: no tile index in $name"
}
