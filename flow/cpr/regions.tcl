source $::env(CPR_FLOW_DIR)/geometry.tcl
set die [$block getDieArea]
set die_top [$die yMax]
set middle [expr {[$die xMax] / 2}]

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
# The APB block and the sequencer sit in the south strip and the west channel next to their pins.
set corner_width [to_dbu [expr {$edge + 2 * $column_pitch}]]
set corner_height [to_dbu [expr {$south_strip + $tile_height}]]
fence corner [list [list 0 0 $corner_width [to_dbu $south_strip]] [list 0 0 [to_dbu $edge] $corner_height]] {u_apb.* u_seq.*}

# CONTROL BLOCK
# The loop, the reduction root and the settings copy share the middle of the north strip with the pilot store. The checker stays free, so that its comparators can sit between tile 0 and the pilot store.
set control_half [to_dbu [expr {$column_pitch * 1.5}]]
set control_bottom [to_dbu $array_top]
fence control [list [list [expr {$middle - $control_half}] $control_bottom [expr {$middle + $control_half}] $die_top]] {u_loop.* u_link.* u_reduce.half* u_reduce.error*}

