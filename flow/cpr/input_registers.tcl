source $::env(CPR_FLOW_DIR)/geometry.tcl

# INPUT WORD REGISTERS
# The upper row's input registers stand in the row channel below the tile pins that they drive.
# Left to the placer, about half of them stayed near their input pins in the south strip, and
# their clock gates' trees then spanned both strips and ran 115 ps late against the other port
# registers. The lower row's registers are left where the placer puts them, in the south strip.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cpr_tile"} { dict set tiles [macro_index $inst] $inst }
}
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^column\\?\[(\d+)\\?\]\.input_row\\?\[(\d+)\\?\]\.row_word\\?\[(\d+)\\?\]} [$inst getName] -> column row bit] || $row == 0} continue
  set tile_inst [dict get $tiles [expr {$column + $columns * $row}]]
  set pin [$tile_inst findITerm "in_data\[$bit\]"]
  lassign [$pin getAvgXY] found pin_x pin_y
  if {!$found} { error "input registers: no location for [$tile_inst getName]/in_data\[$bit\]" }
  set height [[$inst getMaster] getHeight]
  set y [expr {round($pin_y - $row_channel * $dbu / 2)}]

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
    set y [expr {$y - $height}]
  }
  incr moved
}
puts "input registers: $moved of the upper row moved below their tile pins"
