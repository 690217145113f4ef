source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $::env(OUTLINE_NETLIST)
link_design $::env(DESIGN_NAME)
source $::env(CPR_FLOW_DIR)/geometry.tcl

# TOP CELL AREA
set cell_area 0.0
set tiles 0
set memories 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $tile} {
    incr tiles
  } elseif {$master eq $buffer || $master eq $pilot} {
    incr memories
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}
if {$tiles != $columns * $rows || $memories != $words * $columns + 1} {
  error "outline: found $tiles tiles and $memories SRAMs, expected [expr {$columns * $rows}] and [expr {$words * $columns + 1}]"
}

# OUTLINE
# The free area is the outline less the tiles and the SRAMs with their halos. The strip grows only if that is short of the target.
set target [expr {$::env(CPR_TOP_UTILIZATION) / 100.0}]
set macro_area [expr {$tiles * $tile_width * $tile_height + ($memories - 1) * ($buffer_width + 2 * $halo) * ($buffer_height + 2 * $halo) + ($pilot_width + 2 * $halo) * ($pilot_height + 2 * $halo)}]
set needed [expr {$cell_area / $target}]
set die_height $least_height
set free [expr {$die_width * $die_height - $macro_area}]
if {$free < $needed} {
  set die_height [expr {ceil(($needed + $macro_area) / $die_width / $y_grid) * $y_grid}]
  set free [expr {$die_width * $die_height - $macro_area}]
}

set report [open $::env(OUTLINE_REPORT) w]
puts $report [format "top cell area        %10.1f um2" $cell_area]
puts $report [format "tile                 %10.3f x %.3f um" $tile_width $tile_height]
puts $report [format "column pitch         %10.3f um (channel %.3f um)" $column_pitch $column_channel]
puts $report [format "row pitch            %10.3f um (channel %.3f um)" $row_pitch $row_channel]
puts $report [format "north strip          %10.3f um (buffers %.3f to %.3f um)" [expr {$die_height - $array_top}] $buffer_bottom $buffer_top]
puts $report [format "buffer groups        %10.3f um (face gap %.3f um, pin gap %.3f um, control gap %.3f um)" $group_width $face_gap $pin_gap $control_gap]
puts $report [format "outline              %10.3f x %.3f um (%.2f : 1)" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "free area            %10.1f um2" $free]
puts $report [format "top utilization      %10.1f %% (target %.0f %%)" [expr {100.0 * $cell_area / $free}] [expr {100 * $target}]]
close $report

set outline [open $::env(OUTLINE_FILE) w]
puts $outline "export DIE_AREA = 0 0 [format %.3f $die_width] [format %.3f $die_height]"
puts $outline "export CORE_AREA = 0 0 [format %.3f $die_width] [format %.3f $die_height]"
close $outline
