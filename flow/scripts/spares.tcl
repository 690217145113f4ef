# Spare cell groups on a grid over the core, with more groups beside the control logic. Sourced
# after global placement, ahead of the scan stitch, so that the spare flops join the chains.
# Its procedures share the variables below as globals, so it must be sourced at global level.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The gate is the design's own gate cell, the only one with a simulation model.
set logic_masters {NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L
  XNOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set flop_master SDFHx1_ASAP7_75t_L
set gate_master ICGx1_ASAP7_75t_R
set tie_master TIELOx1_ASAP7_75t_L
# A flop group's gate is held open and its flops load a constant, so that they are clocked, timed
# and balanced like every other flop and hold a known value. With the gate shut they had no clock
# arrival in function mode and no decided next state in equivalence.
set open_master TIEHIx1_ASAP7_75t_L
set flops_per_gate 4

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "spares: no master $name" }
  return $master
}

# ROWS
# Each row is kept as segments in microns: x from, x to, y, orientation. Placement blockages are
# cut out, so that no group lands in the SRAMs' pin strips.
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y [expr {[$box yMin] / double($dbu)}]
  set pieces [list [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]]
  foreach blocked $blockages {
    lassign $blocked block_x0 block_y0 block_x1 block_y1
    if {$row_y + $row_height <= $block_y0 || $row_y >= $block_y1} continue
    set kept {}
    foreach piece $pieces {
      lassign $piece x0 x1
      if {$x1 <= $block_x0 || $x0 >= $block_x1} { lappend kept $piece; continue }
      if {$x0 < $block_x0} { lappend kept [list $x0 $block_x0] }
      if {$x1 > $block_x1} { lappend kept [list $block_x1 $x1] }
    }
    set pieces $kept
  }
  foreach piece $pieces { lappend segments [list {*}$piece $row_y [$row getOrient]] }
}

# DENSITY
# Cell area and free row area in bins of 2.7 um, from the global placement. A group goes to the
# least filled free site of its box, less a small weight for its distance from the box's preferred
# point, and its own area is then added, so that groups spread. Placed by distance alone, the groups
# crowded the row channel beside the pilot checker and the root gate, where routing was tightest.
set bin 2.7
set used {}
set free {}
foreach segment $segments {
  lassign $segment x0 x1 row_y
  for {set x $x0} {$x < $x1} {set x [expr {$x + $bin}]} {
    set key [list [expr {int($x / $bin)}] [expr {int(($row_y + $row_height / 2) / $bin)}]]
    if {![dict exists $free $key]} { dict set free $key 0.0 }
    dict set free $key [expr {[dict get $free $key] + $row_height * (min($x + $bin, $x1) - $x)}]
  }
}
proc spare_fill {x y area} {
  global used bin
  set key [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]]
  if {![dict exists $used $key]} { dict set used $key 0.0 }
  dict set used $key [expr {[dict get $used $key] + $area}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  spare_fill [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

proc spare_density {x y} {
  global used free bin
  set column [expr {int($x / $bin)}]
  set row [expr {int($y / $bin)}]
  set cells 0.0
  set room 0.0
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key [list [expr {$column + $i}] [expr {$row + $j}]]
      if {[dict exists $used $key]} { set cells [expr {$cells + [dict get $used $key]}] }
      if {[dict exists $free $key]} { set room [expr {$room + [dict get $free $key]}] }
    }
  }
  return [expr {$room > 0 ? $cells / $room : 1e3}]
}

# The free site of a box with the lowest density plus 0.01 a micron of distance from x, y, as x, y,
# orientation; empty where the box holds no row. Candidates stand 1 um apart along each row.
proc spare_site {x y box} {
  global segments site_width row_height
  lassign $box box_x0 box_y0 box_x1 box_y1
  set best ""
  set best_score 1e30
  foreach segment $segments {
    lassign $segment x0 x1 row_y orient
    if {$row_y < $box_y0 || $row_y >= $box_y1} continue
    set from [expr {max($x0, $box_x0)}]
    set to [expr {min($x1, $box_x1) - $site_width}]
    if {$to < $from} continue
    for {set candidate $from} {$candidate <= $to} {set candidate [expr {$candidate + 1.0}]} {
      set site_x [expr {$x0 + round(($candidate - $x0) / $site_width) * $site_width}]
      set score [expr {[spare_density $site_x [expr {$row_y + $row_height / 2}]] + 0.01 * hypot($site_x - $x, $row_y - $y)}]
      if {$score < $best_score} {
        set best_score $score
        set best [list $site_x $row_y $orient]
      }
    }
  }
  return $best
}

# FENCES
# A cell that stands inside a fence joins the fence's group, or legalization would push it out.
proc spare_fence {inst} {
  global block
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

# CLOCKS
proc spare_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}

proc spare_clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [spare_driver $net]
    if {$driver eq ""} { return "" }
    if {[string match *dbBTerm* $driver]} { return [$driver getName] }
    set through ""
    foreach pin {CLK A} {
      set iterm [[$driver getInst] findITerm $pin]
      if {$iterm ne "NULL"} { set through $iterm; break }
    }
    if {$through eq ""} { return "" }
    set net [$through getNet]
  }
  return ""
}

# A spare gate takes the clock where most of the design's gates of that clock take it, else at the
# port. CLOCK/port takes it at the port, ahead of any gate: at the top that is the always-on branch.
proc spare_gate_clock {clock} {
  global block
  if {[regexp {^(.*)/port$} $clock -> clock]} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "spares: no net on clock port $clock" }
    return [$port getNet]
  }
  set counts {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [spare_clock_port $net] ne $clock} continue
    dict incr counts [$net getName]
  }
  set best ""
  set most 0
  dict for {name count} $counts {
    if {$count > $most} { set best $name; set most $count }
  }
  if {$best ne ""} { return [$block findNet $best] }
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "spares: no net on clock port $clock" }
  return [$port getNet]
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "spares: scan_en has no net" }

# GROUPS
set plan {}
set group_count 0

proc spare_place {insts x y orient} {
  global dbu site_width row_height
  set width 0.0
  foreach inst $insts { set width [expr {$width + [[$inst getMaster] getWidth] / double($dbu)}] }
  set left [expr {$x - floor($width / 2 / $site_width) * $site_width}]
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation [expr {round($left * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    spare_fence $inst
    set cell_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    spare_fill [expr {$left + $cell_width / 2}] [expr {$y + $row_height / 2}] [expr {$cell_width * $row_height}]
    set left [expr {$left + $cell_width}]
  }
}

proc spare_cell {master name} {
  global block
  set inst [odb::dbInst_create $block [spare_master $master] $name]
  if {$inst eq "NULL"} { error "spares: could not create $name" }
  return $inst
}

proc spare_tie {prefix master} {
  global block
  set tie [spare_cell $master ${prefix}_tie]
  set net [odb::dbNet_create $block ${prefix}_tie_net]
  foreach mterm [[$tie getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} { [$tie findITerm [$mterm getName]] connect $net }
  }
  return [list $tie $net]
}

proc spare_logic_group {x y orient source} {
  global logic_masters tie_master plan group_count
  set prefix spare_logic_[incr group_count]
  set insts {}
  foreach master $logic_masters { lappend insts [spare_cell $master ${prefix}_[string tolower [lindex [split $master _] 0]]] }
  lassign [spare_tie $prefix $tie_master] tie net
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $net }
    }
  }
  spare_place [concat $insts [list $tie]] $x $y $orient
  set_dont_touch [get_cells [lmap inst [concat $insts [list $tie]] { $inst getName }]]
  set_dont_touch [get_nets [$net getName]]
  lappend plan [list $prefix logic - $x $y $source [lmap inst [concat $insts [list $tie]] { $inst getName }]]
}

proc spare_flop_group {clock x y orient source} {
  global block flop_master gate_master open_master flops_per_gate plan group_count scan_enable
  set prefix spare_flop_[incr group_count]
  set gate [spare_cell $gate_master ${prefix}_gate]
  set flops {}
  for {set index 0} {$index < $flops_per_gate} {incr index} { lappend flops [spare_cell $flop_master ${prefix}_flop_$index] }
  lassign [spare_tie $prefix $open_master] tie net
  set gated [odb::dbNet_create $block ${prefix}_clock]
  $gated setSigType CLOCK
  [$gate findITerm CLK] connect [spare_gate_clock $clock]
  [$gate findITerm ENA] connect $net
  [$gate findITerm SE] connect $scan_enable
  [$gate findITerm GCLK] connect $gated
  foreach flop $flops {
    [$flop findITerm CLK] connect $gated
    [$flop findITerm D] connect $net
    [$flop findITerm SE] connect $scan_enable
  }
  spare_place [concat [list $gate] $flops [list $tie]] $x $y $orient
  set_dont_touch [get_cells [$tie getName]]
  set_dont_touch [get_nets [$net getName]]
  lappend plan [list $prefix flop $clock $x $y $source [lmap inst [concat [list $gate] $flops [list $tie]] { $inst getName }]]
}

# GRID
# The core is cut into equal cells, as many each way as the pitch goes into its width and height,
# rounded, so that no sliver is left at an edge. Each cell that holds a free site gets one group,
# preferably near its middle.
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($dbu)} }]
lassign $core_box core_x0 core_y0 core_x1 core_y1

proc spare_grid_cells {pitch} {
  global core_x0 core_y0 core_x1 core_y1
  set columns [expr {max(1, round(($core_x1 - $core_x0) / $pitch))}]
  set rows [expr {max(1, round(($core_y1 - $core_y0) / $pitch))}]
  return [list $columns $rows [expr {($core_x1 - $core_x0) / $columns}] [expr {($core_y1 - $core_y0) / $rows}]]
}

proc spare_grid {kind pitch} {
  global core_x0 core_y0 core_x1 core_y1
  lassign [spare_grid_cells $pitch] columns rows width height
  set placed 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$core_x0 + $column * $width}]
      set y [expr {$core_y0 + $row * $height}]
      set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
      set site [spare_site [expr {$x + $width / 2.0}] [expr {$y + $height / 2.0}] $box]
      if {$site eq ""} continue
      lassign $site site_x site_y orient
      if {$kind eq "logic"} {
        spare_logic_group $site_x $site_y $orient grid
      } else {
        spare_flop_group clk $site_x $site_y $orient grid
      }
      incr placed
    }
  }
  return $placed
}

set logic_pitch $::env(SPARE_LOGIC_PITCH)
set flop_pitch $::env(SPARE_FLOP_PITCH)
set grid_logic [spare_grid logic $logic_pitch]
set grid_flops [spare_grid flop $flop_pitch]

# CONTROL LOGIC
# SPARE_EXTRA holds kind, clock, count, a cell name pattern and a second pattern or -. The x span
# of the first pattern's cells (10th to 90th percentile) is cut into one slice a group, and each
# group takes the least filled site of its slice within 4 um of the median y of the first pattern's
# cells or of the second's.
proc spare_span {pattern} {
  global block dbu
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    lappend xs [expr {$x / double($dbu)}]
    lappend ys [expr {$y / double($dbu)}]
  }
  if {[llength $xs] == 0} { error "spares: no cell matches $pattern" }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set last [expr {[llength $xs] - 1}]
  return [list [lindex $xs [expr {int(0.1 * $last)}]] [lindex $xs [expr {int(0.9 * $last)}]] [lindex $ys [expr {$last / 2}]]]
}

set extra 0
foreach {kind clock count pattern row_pattern} [expr {[info exists ::env(SPARE_EXTRA)] ? $::env(SPARE_EXTRA) : ""}] {
  lassign [spare_span $pattern] west east middle_y
  set rows [list $middle_y]
  if {$row_pattern ne "-"} { lappend rows [lindex [spare_span $row_pattern] 2] }
  set slice [expr {max(($east - $west) / $count, 2.0)}]
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$west + $slice * ($index + 0.5)}]
    set site ""
    set best 1e30
    foreach row_y $rows {
      set box [list [expr {$x - $slice / 2}] [expr {$row_y - 4.0}] [expr {$x + $slice / 2}] [expr {$row_y + 4.0}]]
      set found [spare_site $x $row_y $box]
      if {$found eq ""} { set found [spare_site $x $row_y $core_box] }
      set score [expr {[spare_density [lindex $found 0] [lindex $found 1]] + 0.01 * hypot([lindex $found 0] - $x, [lindex $found 1] - $row_y)}]
      if {$score < $best} { set best $score; set site $found }
    }
    lassign $site site_x site_y orient
    if {$kind eq "logic"} {
      spare_logic_group $site_x $site_y $orient $pattern
    } else {
      spare_flop_group $clock $site_x $site_y $orient $pattern
    }
    incr extra
  }
}
global_connect

# PLAN
# One line a spare: group, kind, clock, planned middle of the group, what placed it, cell, master.
set plan_file [expr {[info exists ::env(SPARE_PLAN)] ? $::env(SPARE_PLAN) : "$::env(RESULTS_DIR)/spares.tsv"}]
set file [open $plan_file w]
lassign [spare_grid_cells $logic_pitch] columns rows logic_width logic_height
lassign [spare_grid_cells $flop_pitch] columns rows flop_width flop_height
puts $file [format "# spares: logic cells %.3f x %.3f um, flop cells %.3f x %.3f um" $logic_width $logic_height $flop_width $flop_height]
set cells 0
foreach group $plan {
  lassign $group prefix kind clock x y source names
  foreach name $names {
    puts $file [join [list $prefix $kind $clock [format %.3f $x] [format %.3f $y] $source $name \
      [[[$block findInst $name] getMaster] getName]] "\t"]
    incr cells
  }
}
close $file
puts "spares: $grid_logic logic and $grid_flops flop groups on the grid, $extra beside the control logic, $cells cells"
