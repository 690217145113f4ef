source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
set tree_built [expr {$::env(REPORT_STAGE) ne "3_place"}]
if {$tree_built} {
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set report $::env(REPORT_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA
set cells 0
set cell_area 0.0
set flops 0
set scan_flops 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} { incr flops }
  if {[string match SDF* [$master getName]]} { incr scan_flops }
  if {[string match *_SL [$master getName]]} { incr slvt }
}

with_output_to_variable timing {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_checks -path_delay max -corner slow -group_path_count 60 -endpoint_path_count 1 -sort_by_slack -format summary
  report_checks -path_delay max -corner slow -group_path_count 8 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  if {$tree_built} {
    report_clock_latency -include_internal_latency
    report_clock_skew -setup -include_internal_latency
    report_clock_skew -hold -include_internal_latency
  }
}
set out [open $report w]
puts $out "cells $cells (flops $flops, scan flops $scan_flops, SLVT $slvt)"
puts $out [format "cell area %.1f um2" $cell_area]
puts $out $timing
close $out
