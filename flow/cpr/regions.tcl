source $::env(CPR_FLOW_DIR)/geometry.tcl
set die [$block getDieArea]
set die_top [$die yMax]

proc to_dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# Cells of a module pattern go into one fence made of the given boxes.
proc fence {name boxes patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes { odb::dbBox_create $region {*}$box }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} { $group addInst $inst; incr count; break }
    }
  }
  puts "regions: $name holds $count cells"
}

# SOUTH-WEST CORNER
# The sequencer and the root gate sit in the west channel next to the clock and reset pins.
set corner_height [to_dbu [expr {$south_strip + $tile_height}]]
fence corner [list [list 0 0 [to_dbu $edge] $corner_height]] {u_seq.*}

# CONTROL BLOCK
# The loop, the reduction root, the settings receiver and the APB registers share the middle of the
# SRAM row with the pilot store: the gap east of it and the space below it. The APB block sits
# here rather than at its pins because its own paths have half the APB period, while the crossings
# into the core have one core period. The checker stays free, so that its comparators can sit
# between the pilot store and tile 0's decisions.
set pilot_y [expr {$buffer_top - $pilot_height}]
set east [group_x [expr {$columns / 2}]]
set boxes [list \
  [list [to_dbu $pilot_x] [to_dbu $buffer_bottom] [to_dbu $east] [to_dbu $pilot_y]] \
  [list [to_dbu $control_x] [to_dbu $pilot_y] [to_dbu $east] [to_dbu $buffer_top]]]
fence control $boxes {u_apb.* u_loop.* u_link.* u_reduce.half* u_reduce.error*}
