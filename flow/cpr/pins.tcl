source $::env(CPR_FLOW_DIR)/geometry.tcl
set die [$block getDieArea]
set die_height [expr {[$die dy] / double($dbu)}]

# SOUTH EDGE
# Each column gets the input words of its two tiles and their scan inputs.
for {set column 0} {$column < $columns} {incr column} {
  set low [expr {$edge + $column * $column_pitch}]
  set high [expr {$low + $tile_width}]
  set names {}
  foreach index [list $column [expr {$column + $columns}]] {
    for {set bit [expr {64 * $index}]} {$bit < 64 * ($index + 1)} {incr bit} { lappend names "in_data\[$bit\]" }
  }
  lappend names "scan_in\[[expr {2 * $column}]\]" "scan_in\[[expr {2 * $column + 1}]\]" "scan_in\[[expr {16 + $column}]\]"
  set_io_pin_constraint -pin_names [get_ports $names] -region bottom:[format %.3f-%.3f $low $high]
}
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [get_ports in_valid] -region bottom:[format %.3f-%.3f [expr {$middle - 2}] [expr {$middle + 2}]]

# NORTH EDGE
# Output words leave above the buffer that holds them, the scan outputs above their column.
set buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} { dict set buffers [macro_index $inst] $inst }
}
dict for {index inst} $buffers {
  set box [$inst getBBox]
  set names {}
  for {set bit [expr {64 * $index}]} {$bit < 64 * ($index + 1)} {incr bit} { lappend names "out_data\[$bit\]" }
  set_io_pin_constraint -pin_names [get_ports $names] -region top:[format %.3f-%.3f [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
for {set column 0} {$column < $columns} {incr column} {
  set low [expr {$edge + $column * $column_pitch}]
  set names [list "scan_out\[[expr {2 * $column}]\]" "scan_out\[[expr {2 * $column + 1}]\]" "scan_out\[[expr {16 + $column}]\]"]
  set_io_pin_constraint -pin_names [get_ports $names] -region top:[format %.3f-%.3f $low [expr {$low + $tile_width}]]
}
set_io_pin_constraint -pin_names [get_ports out_valid] -region top:[format %.3f-%.3f [expr {$middle - 2}] [expr {$middle + 2}]]
set_io_pin_constraint -pin_names [get_ports {scan_out[24]}] -region top:0-[format %.3f $edge]

# SOUTH-WEST CORNER
set corner [get_ports {clk pclk rst_n presetn scan_en paddr[*] psel penable pwrite pwdata[*] prdata[*] pready pslverr}]
set_io_pin_constraint -pin_names $corner -region left:0-[format %.3f [expr {$south_strip + $tile_height / 2}]]
set_io_pin_constraint -pin_names [get_ports {scan_in[24]}] -region bottom:0-[format %.3f $edge]
