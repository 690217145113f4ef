source $::env(CPR_FLOW_DIR)/geometry.tcl

set tiles {}
set buffers {}
set pilots {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    cpr_tile { dict set tiles [macro_index $inst] $inst }
    fakeregfile_128x64 { dict set buffers [buffer_index $inst] $inst }
    fakeram7_128x64 { lappend pilots $inst }
  }
}
set tile_count [expr {$columns * $rows}]
if {[dict size $tiles] != $tile_count || [dict size $buffers] != 2 * $tile_count || [llength $pilots] != 1} {
  error "macros: found [dict size $tiles] tiles, [dict size $buffers] buffers and [llength $pilots] pilot stores"
}

# TILES
dict for {index inst} $tiles {
  set x [expr {$edge + ($index % $columns) * $column_pitch}]
  set y [expr {$south_strip + ($index / $columns) * $row_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
}

# BUFFERS
dict for {key inst} $buffers {
  lassign [buffer_place {*}$key] x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# PILOT STORE
# It stands in the middle of the band above the tiles, with its pins facing west towards tile 0.
set pilot_x [snap_down [expr {$middle - $pilot_width / 2}] $x_grid]
set pilot_y [snap_up [expr {($array_top + $buffer_bottom - $pilot_height) / 2}] 0.048]
set pilot_inst [lindex $pilots 0]
place_macro -macro_name [$pilot_inst getName] -location [list $pilot_x $pilot_y] -orientation R0 -exact

foreach inst [concat [dict values $tiles] [dict values $buffers] $pilots] {
  $inst setPlacementStatus FIRM
}
puts [format "macros: pairs from x %.3f at a pitch of %.3f um, face gaps %.3f um, back gaps %.3f um" $first_pair $pair_pitch $face_gap $back_gap]
