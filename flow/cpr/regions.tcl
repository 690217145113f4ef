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
# The loop, the reduction root, the settings receiver and the APB registers share the band above
# the tiles with the pilot store, one column pitch to each side of it. The APB block sits here
# rather than at its pins because its own paths have half the APB period, while the crossings into
# the core have one core period. The checker stays free, so that its comparators can sit between
# tile 0 and the pilot store.
set control_half [to_dbu $column_pitch]
set middle_dbu [to_dbu $middle]
fence control [list [list [expr {$middle_dbu - $control_half}] [to_dbu $array_top] [expr {$middle_dbu + $control_half}] [to_dbu $buffer_bottom]]] {u_apb.* u_loop.* u_link.* u_reduce.half* u_reduce.error*}
