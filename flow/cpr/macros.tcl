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
if {[dict size $tiles] != $tile_count || [dict size $buffers] != $words * $columns || [llength $pilots] != 1} {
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
  lassign [word_place {*}$key] x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# PILOT STORE
# It stands in the middle of the SRAM row, level with the buffers' north edge, with its pins facing
# west into the pin gap of the group next to it. The control block fills the gap east of it and
# the space below it.
set pilot_y [expr {$buffer_top - $pilot_height}]
set pilot_inst [lindex $pilots 0]
place_macro -macro_name [$pilot_inst getName] -location [list $pilot_x $pilot_y] -orientation R0 -exact

foreach inst [concat [dict values $tiles] [dict values $buffers] $pilots] {
  $inst setPlacementStatus FIRM
}
puts [format "macros: column groups %.3f um wide, face gaps %.3f um, pin gaps %.3f um, control gap %.3f um" $group_width $face_gap $pin_gap $control_gap]
