source $::env(CPR_FLOW_DIR)/geometry.tcl
set die [$block getDieArea]
set die_height [expr {[$die dy] / double($dbu)}]
set tile_count [expr {$columns * $rows}]
set tile_bits [expr {[llength [get_ports {in_data[*]}]] / $tile_count}]

proc tile_bits {name index width} {
  set names {}
  for {set bit [expr {$width * $index}]} {$bit < $width * ($index + 1)} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}

proc span {low high} { return [format %.3f-%.3f $low $high] }

# SOUTH EDGE
# Each column gets the input words of its two tiles and the scan inputs of its chains.
for {set column 0} {$column < $columns} {incr column} {
  set low [expr {$edge + $column * $column_pitch}]
  set names [concat [tile_bits in_data $column $tile_bits] [tile_bits in_data [expr {$column + $columns}] $tile_bits]]
  lappend names "scan_in\[[expr {2 * $column}]\]" "scan_in\[[expr {2 * $column + 1}]\]" "scan_in\[[expr {16 + $column}]\]"
  set_io_pin_constraint -pin_names [get_ports $names] -region bottom:[span $low [expr {$low + $tile_width}]]
}
set_io_pin_constraint -pin_names [get_ports in_valid] -region bottom:[span [expr {$middle - 2}] [expr {$middle + 2}]]

# NORTH EDGE
# The output words of a column's two tiles leave above the column's group of buffers, the scan
# outputs above their column.
for {set column 0} {$column < $columns} {incr column} {
  set low [group_x $column]
  set names [concat [tile_bits out_data $column $tile_bits] [tile_bits out_data [expr {$column + $columns}] $tile_bits]]
  set_io_pin_constraint -pin_names [get_ports $names] -region top:[span $low [expr {$low + $group_width}]]
}
for {set column 0} {$column < $columns} {incr column} {
  set low [expr {$edge + $column * $column_pitch}]
  set names [list "scan_out\[[expr {2 * $column}]\]" "scan_out\[[expr {2 * $column + 1}]\]" "scan_out\[[expr {16 + $column}]\]"]
  set_io_pin_constraint -pin_names [get_ports $names] -region top:[span $low [expr {$low + $tile_width}]]
}
set_io_pin_constraint -pin_names [get_ports out_valid] -region top:[span [expr {$middle - 2}] [expr {$middle + 2}]]
set_io_pin_constraint -pin_names [get_ports {scan_out[24]}] -region top:0-[format %.3f $edge]

# SOUTH-WEST CORNER
set corner [get_ports {clk pclk rst_n presetn scan_en paddr[*] psel penable pwrite pwdata[*] prdata[*] pready pslverr}]
set_io_pin_constraint -pin_names $corner -region left:0-[format %.3f [expr {$south_strip + $tile_height / 2}]]
set_io_pin_constraint -pin_names [get_ports {scan_in[24]}] -region bottom:0-[format %.3f $edge]
