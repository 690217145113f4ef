# The tree is estimated on M5, where it will be routed, because the platform's clock wire value
# is nearly three times M5's resistance.
set_wire_rc -clock -layer M5

# The flow sources this hook inside a procedure, so what the procedures below read is global.
global block db dbu delay_cell macro_boxes
source $::env(CPR_FLOW_DIR)/geometry.tcl

# The trunk and the H-tree are built here from the floorplan. The tree builder then works only
# below the taps, so every branch above them keeps the lengths that balance it.
set trunk_cell [$db findMaster BUFx12f_ASAP7_75t_L]
set node_cell [$db findMaster BUFx12f_ASAP7_75t_L]
set tap_cell [$db findMaster BUFx8_ASAP7_75t_L]
set delay_cell [$db findMaster BUFx4_ASAP7_75t_L]
set sequencer_delays $::env(CPR_SEQUENCER_DELAYS)
set control_delays $::env(CPR_CONTROL_DELAYS)
set clock_nets {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
  }
}

proc dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# A cell that stands inside a fence joins the fence's group, or legalization would push it out.
proc fence_group {inst} {
  global block
  if {[$inst getGroup] ne "NULL"} return
  lassign [$inst getLocation] x y
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [$block findGroup [$region getName]] addInst $inst
        return
      }
    }
  }
}

proc place_at {inst x y} {
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  fence_group $inst
}

proc clock_buffer {name master x y input} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_clk"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_at $inst $x $y
  set_dont_touch [get_cells $name]
  return $output
}

proc delay_chain {prefix count x y input} {
  global delay_cell
  set net $input
  for {set stage 0} {$stage < $count} {incr stage} {
    set net [clock_buffer "${prefix}_delay_$stage" $delay_cell $x $y $net]
  }
  return $net
}

proc center {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count / $::dbu}] [expr {$sum_y / $count / $::dbu}]]
}

# A point that falls on a macro moves to the nearest edge of it.
proc clear_of_macros {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign [lmap value $box offset {-0.5 -0.5 0.5 0.5} { expr {$value + $offset} }] x_min y_min x_max y_max
    if {$x <= $x_min || $x >= $x_max || $y <= $y_min || $y >= $y_max} continue
    set ways [list [list [expr {$x - $x_min}] $x_min $y] [list [expr {$x_max - $x}] $x_max $y] \
      [list [expr {$y - $y_min}] $x $y_min] [list [expr {$y_max - $y}] $x $y_max]]
    lassign [lindex [lsort -real -index 0 $ways] 0] distance x y
  }
  return [list $x $y]
}

proc move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# CLOCK SOURCES
set port [$block findBTerm clk]
set port_net [$port getNet]
set port_box [lindex [$port getBPins] 0]
set port_y [expr {([[$port_box getBBox] yMin] + [[$port_box getBBox] yMax]) / 2.0 / $dbu}]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cpr_tile"} { dict set tiles [macro_index $inst] $inst }
}
set core_net [[[dict get $tiles 0] findITerm clk] getNet]
foreach iterm [$core_net getITerms] {
  if {[$iterm isOutputSignal]} { set root_gate [$iterm getInst] }
}

# TRUNK
# It runs from the clock pin up the west channel to the row channel and along it to the
# middle of the tile clock pins, where the root gate takes it. Each column's pins stand at the
# middle of its tiles' north edges.
set row_channel_y [expr {$south_strip + $tile_height + $row_channel / 2}]
set pin_channels {}
for {set column 0} {$column < $columns} {incr column} {
  lassign [[[dict get $tiles $column] findITerm clk] getAvgXY] found pin_x pin_y
  if {!$found} { error "cts setup: no location for the clock pin of tile $column" }
  lappend pin_channels [expr {$pin_x / double($dbu)}]
}
set tree_root_x [expr {([lindex $pin_channels 0] + [lindex $pin_channels end]) / 2}]

set gate_clock [$root_gate findITerm CLK]
$gate_clock disconnect
set net [clock_buffer clock_trunk_0 $trunk_cell 0.6 [expr {$port_y + 0.8}] $port_net]
set trunk_x [expr {$edge / 2}]
set net [clock_buffer clock_trunk_1 $trunk_cell $trunk_x $row_channel_y $net]
set trunk_step [expr {($tree_root_x - $trunk_x) / 3}]
for {set stage 2} {$stage < 4} {incr stage} {
  set net [clock_buffer clock_trunk_$stage $trunk_cell [expr {$trunk_x + ($stage - 1) * $trunk_step}] $row_channel_y $net]
}
$gate_clock connect $net

# ROOT GATE
# The gate stands at the end of the trunk with its enable register beside it. At the clock pin the
# gate's check would leave the register less time than its clock-to-output and the gate's setup
# need, unless the register were clocked about 150 ps ahead of every other register.
set gate_x [expr {$tree_root_x - 1.5}]
if {[$root_gate getGroup] ne "NULL"} { [$root_gate getGroup] removeInst $root_gate }
place_at $root_gate $gate_x $row_channel_y
# Repair may have buffered the enable, so the register is found through any buffers.
set enable_register $root_gate
set enable_pin ENA
while {[$enable_register findITerm CLK] eq "NULL" || $enable_register eq $root_gate} {
  foreach iterm [[[$enable_register findITerm $enable_pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set enable_register [$iterm getInst] }
  }
  set enable_pin A
  if {[$enable_register getGroup] ne "NULL"} { [$enable_register getGroup] removeInst $enable_register }
  place_at $enable_register [expr {$gate_x - 1.0}] $row_channel_y
}

# The register takes the clock from the end of the trunk through a delay line of its own. The
# sequencer's branch is 140 um away, and hung on the control block's tap it stretched that tap's
# tree down to the row channel.
set net [delay_chain clock_enable $::env(CPR_ENABLE_DELAYS) [expr {$gate_x - 1.0}] $row_channel_y [$gate_clock getNet]]
move_sinks [list [$enable_register findITerm CLK]] $net

set core_sinks [lmap iterm [$core_net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
$core_net setSigType CLOCK
set net $core_net

# H-TREE
# Each level halves the span of pin channels below a node, down to one channel a column.
set level_nodes [list [list $tree_root_x [clock_buffer clock_tree_root $node_cell $tree_root_x $row_channel_y $net]]]
set span [expr {[lindex $pin_channels end] - [lindex $pin_channels 0]}]
for {set level 1} {$level <= 3} {incr level} {
  set span [expr {$span / 2}]
  set next {}
  set index 0
  foreach node $level_nodes {
    lassign $node x parent
    foreach side {-1 1} {
      set child_x [expr {$x + $side * $span / 2}]
      lappend next [list $child_x [clock_buffer clock_tree_${level}_$index $node_cell $child_x $row_channel_y $parent]]
      incr index
    }
  }
  set level_nodes $next
}

# TILE PINS
# Each column node drives the pins of its two tiles through one buffer in the channel between them.
set column_nodes {}
foreach node $level_nodes {
  set distances [lmap channel $pin_channels { expr {abs($channel - [lindex $node 0])} }]
  set column [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
  dict set column_nodes $column [lindex $node 1]
}
dict for {column node} $column_nodes {
  set x [lindex $pin_channels $column]
  set net [clock_buffer clock_tiles_$column $node_cell $x $row_channel_y $node]
  for {set row 0} {$row < $rows} {incr row} {
    set pin [[dict get $tiles [expr {$column + $row * $columns}]] findITerm clk]
    move_sinks [list $pin] $net
  }
}

# LEAF GATES
# A gate moves to the middle of its registers, so that its own tree starts where its loads are.
foreach iterm $core_sinks {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set loads [lmap load [[[$inst findITerm GCLK] getNet] getITerms] { if {[$load isOutputSignal]} continue; set load }]
  place_at $inst {*}[clear_of_macros {*}[center $loads]]
}

# TAPS
# The other sinks of the gated clock go to a tap in their column: south of the tiles, in the row
# channel or north of them. Each tap hangs off its column node.
set regions [list south [expr {$south_strip + $tile_height / 2}] middle [expr {$south_strip + $row_pitch + $tile_height / 2}] north 1e9]
set groups {}
foreach iterm $core_sinks {
  if {[[[$iterm getInst] getMaster] getName] eq "cpr_tile"} continue
  lassign [$iterm getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set column [expr {max(0, min($columns - 1, int(floor(($x - $edge + $column_channel / 2) / $column_pitch))))}]
  foreach {region limit} $regions {
    if {$y < $limit} break
  }
  dict lappend groups "$region $column" $iterm
}
dict for {key sinks} $groups {
  lassign $key region column
  lassign [clear_of_macros {*}[center $sinks]] x y
  set name clock_tap_${region}_$column
  set net [clock_buffer $name $tap_cell $x $y [dict get $column_nodes $column]]
  move_sinks $sinks $net
  lappend clock_nets [$net getName]
}

# ALWAYS-ON BRANCH
# The sequencer, the reset synchronizers and the settings receiver take the clock ahead of the
# root gate. Their branch is delayed to arrive with the gated clock.
set sequencer_sinks {}
set control_sinks {}
foreach iterm [$port_net getITerms] {
  if {[string match clock_trunk* [[$iterm getInst] getName]]} continue
  lassign [$iterm getAvgXY] found x y
  if {$x < [dbu $edge]} {
    lappend sequencer_sinks $iterm
  } else {
    lappend control_sinks $iterm
  }
}
$port_net setSigType CLOCK
set always_on [clock_buffer clock_always_on $trunk_cell 0.6 [expr {$port_y - 0.8}] $port_net]

lassign [center $sequencer_sinks] x y
set net [delay_chain clock_sequencer $sequencer_delays 0.6 $y $always_on]
set net [clock_buffer clock_tap_sequencer $tap_cell 0.6 $y $net]
move_sinks $sequencer_sinks $net
lappend clock_nets [$net getName]

# The receiver's branch leaves the trunk at its end, ahead of the root gate, and climbs over the
# tiles to the band above them. Taken from the pin, it shared nothing with the gated clock, and the
# derates of two separate 600 ps branches cost its paths into the loop filter 20 ps of setup.
set band_y [expr {$array_top + 1.0}]
lassign [clear_of_macros {*}[center $control_sinks]] control_x control_y
set net [clock_buffer clock_control_0 $trunk_cell [expr {$tree_root_x + 1.5}] $row_channel_y [$gate_clock getNet]]
set net [clock_buffer clock_control_1 $trunk_cell $control_x $band_y $net]
set net [delay_chain clock_control $control_delays $control_x $band_y $net]
set net [clock_buffer clock_tap_control $tap_cell $control_x $control_y $net]
move_sinks $control_sinks $net
lappend clock_nets [$net getName]

# GATED AND APB NETS
# The builder makes trees only on the nets that it is given, so every gate's output and the
# APB clock are listed with the taps.
foreach inst [$block getInsts] {
  if {$inst eq $root_gate || ![string match ICG* [[$inst getMaster] getName]]} continue
  lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
}
lappend clock_nets [[[$block findBTerm pclk] getNet] getName]
global_connect

set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $clock_nets]]
puts "clock tree: [llength $clock_nets] nets below the taps, [dict size $groups] core taps"
