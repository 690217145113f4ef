source $::env(CPR_FLOW_DIR)/geometry.tcl

# TILE SETTINGS COPIES
# Each tile's settings copy stands just north of the settings pins on the tile's north edge, with
# its clock gate beside it. Left to the placer, the upper row's copies went to the row channel
# under their tile, and the 85 um back up to the pins took the top 234 ps of the 222 ps that the
# tile's constraints leave it.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cpr_tile"} { dict set tiles [macro_index $inst] $inst }
}
set clearance [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set moved 0
set gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^column\\?\[(\d+)\\?\]\.row\\?\[(\d+)\\?\]\.(inv_scale|radius_sq|clip_max)\\?\[(\d+)\\?\]} $name -> column row field bit]} continue
  set tile_inst [dict get $tiles [expr {$column + $columns * $row}]]
  set pin [$tile_inst findITerm "in_$field\[$bit\]"]
  lassign [$pin getAvgXY] found pin_x pin_y
  if {!$found} { error "settings registers: no location for [$tile_inst getName]/in_$field\[$bit\]" }
  set y [expr {[[$tile_inst getBBox] yMax] + $clearance}]

  # The register and the cells between it and the pin move together.
  set chain [list $inst]
  set net [[$inst findITerm QN] getNet]
  while {$net ne "NULL"} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] != 1} break
    set next [[lindex $loads 0] getInst]
    if {$next eq $tile_inst || [[$next getMaster] isBlock]} break
    lappend chain $next
    set output {}
    foreach iterm [$next getITerms] { if {[$iterm isOutputSignal]} { set output $iterm } }
    if {$output eq ""} break
    set net [$output getNet]
  }
  foreach cell $chain {
    $cell setLocation [expr {round($pin_x - [[$cell getMaster] getWidth] / 2)}] $y
    set y [expr {$y + [[$cell getMaster] getHeight]}]
  }
  dict lappend gates "$column $row" $pin_x
  incr moved
}

# The clock gate of each copy goes to the middle of its registers.
dict for {tile xs} $gates {
  lassign $tile column row
  set gate [$block findInst "column\\\[$column\\\].row\\\[$row\\\].u_gate_settings.u_cell"]
  if {$gate eq "NULL"} { error "settings registers: no clock gate for the copy of tile $column,$row" }
  set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs] - [[$gate getMaster] getWidth] / 2)}]
  $gate setLocation $x [expr {[[[dict get $tiles [expr {$column + $columns * $row}]] getBBox] yMax] + 3 * $clearance}]
}
puts "settings registers: $moved registers and [dict size $gates] clock gates moved above their tile pins"
