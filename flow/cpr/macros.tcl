source $::env(CPR_FLOW_DIR)/geometry.tcl
set die [$block getDieArea]
set die_height [expr {[$die dy] / double($dbu)}]

set tiles {}
set buffers {}
set pilots {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    cpr_tile { dict set tiles [macro_index $inst] $inst }
    fakeregfile_128x64 { dict set buffers [macro_index $inst] $inst }
    fakeram7_128x64 { lappend pilots $inst }
  }
}
if {[dict size $tiles] != 16 || [dict size $buffers] != 16 || [llength $pilots] != 1} {
  error "macros: found [dict size $tiles] tiles, [dict size $buffers] buffers and [llength $pilots] pilot stores"
}

# TILES
dict for {index inst} $tiles {
  set x [expr {$edge + ($index % $columns) * $column_pitch}]
  set y [expr {$south_strip + ($index / $columns) * $row_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
}

# BUFFERS
# Each pair faces its pins into the logic between them, so the left one is mirrored.
set pair_width [expr {2 * $buffer_width + $::env(CPR_PAIR_GAP)}]
set buffer_y [expr {floor(($die_height - $::env(CPR_NORTH_BAND) - $buffer_height) / $y_grid) * $y_grid}]
set centred [expr {$column_pitch - $pair_width}]
set middle_shift [expr {max(0.0, ceil(($pilot_width + 2 * $halo - $centred) / 2 / $x_grid) * $x_grid)}]
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {$edge + $column * $column_pitch + floor(($tile_width - $pair_width) / 2 / $x_grid) * $x_grid}]
  # The two middle pairs move apart to make room for the pilot store.
  if {$column == $columns / 2 - 1} { set x [expr {$x - $middle_shift}] }
  if {$column == $columns / 2} { set x [expr {$x + $middle_shift}] }
  set west [dict get $buffers $column]
  set east [dict get $buffers [expr {$column + $columns}]]
  place_macro -macro_name [$west getName] -location [list $x $buffer_y] -orientation MY -exact
  set x [expr {$x + $buffer_width + $::env(CPR_PAIR_GAP)}]
  place_macro -macro_name [$east getName] -location [list $x $buffer_y] -orientation R0 -exact
}

# PILOT STORE
set pilot_x [expr {round(($die_width - $pilot_width) / 2 / $x_grid) * $x_grid}]
place_macro -macro_name [[lindex $pilots 0] getName] -location [list $pilot_x $buffer_y] -orientation R0 -exact

foreach inst [concat [dict values $tiles] [dict values $buffers] $pilots] {
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# The gaps between the backs of neighbouring pairs hold no pins, so they get soft blockages to keep the placer from crowding their mouths.
set halo_dbu [expr {round($halo * $dbu)}]
for {set column 0} {$column < $columns - 1} {incr column} {
  set west [[dict get $buffers [expr {$column + $columns}]] getBBox]
  set east [[dict get $buffers [expr {$column + 1}]] getBBox]
  set low [expr {[$west xMax] + $halo_dbu}]
  set high [expr {[$east xMin] - $halo_dbu}]
  if {$column == $columns / 2 - 1} continue
  if {$high > $low} {
    set blockage [odb::dbBlockage_create $block $low [$west yMin] $high [$west yMax]]
    $blockage setSoft
  }
}
