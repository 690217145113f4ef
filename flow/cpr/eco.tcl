source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_routed.odb 5_route.sdc
set block [ord::get_db_block]

# TIMING ON EXTRACTED WIRES
# The wires are extracted by OpenROAD from a DEF, as sign-off and flat timing extract them. This
# session's own extraction builds other RC networks on the long clock nets: on one tap it read a
# buffer 10.6 ps faster, and a hold path 12.8 ps better, than sign-off did. Each corner reads the
# wires itself, so that hold at the fast corner is timed on them too.
proc read_extracted_wires {} {
  set ::env(EXTRACT_DEF) $::env(RESULTS_DIR)/5_route_eco.def
  set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/5_route_eco.spef
  write_def $::env(EXTRACT_DEF)
  exec openroad -no_init -exit [file dirname $::env(CPR_FLOW_DIR)]/scripts/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} { read_spef -corner $corner $::env(EXTRACT_SPEF) }
}

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $::env(CPR_FLOW_DIR)/hold_targets.tcl
read_extracted_wires
puts "eco: before, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# EDITS
# Placement repair can leave the core reset without a port buffer, and a flop then reads it at the
# pin. Only then does the buffer go in beside the port: behind repair's own buffers it only
# lengthens the reset's path into its synchronizer.
set unchanged [lmap inst [$block getInsts] { if {[$inst getPlacementStatus] ne "PLACED"} continue; $inst getName }]
remove_fillers
global_route -start_incremental

set reset_flops [lmap iterm [[[$block findBTerm rst_n] getNet] getITerms] {
  if {![string match DFF* [[[$iterm getInst] getMaster] getName]]} continue
  set iterm
}]
if {[llength $reset_flops]} {
  set port_box [[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {[$port_box xMax] / double($dbu) + 0.5}] [expr {[$port_box yMin] / double($dbu)}]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net rst_n -location $location -buffer_name rst_n_buffer -net_name rst_n_buffered
}
puts "eco: [llength $reset_flops] flops on the core reset's port net"

# The setup margin covers what the sign-off run and flat timing read worse than this session does
# on the span's correction paths, 8.6 ps. The upper row's input registers carry their own hold
# uncertainty, so one hold margin with the flow's serves every other end. Setup is mended by
# cell sizes alone: a full repair on the routed top was taken back, worse than it began. Hold pads
# only the ends that miss its margin, since padding every end near it took 973 buffers. A pad
# leaves its end the same setup margin.
# Flat timing counts the output budget from the mean clock arrival over every register, tiles
# included. That mean comes about 20 ps before the top's own port registers and shares less clock
# path with them, so flat timing read an output 51 ps worse than this session. The outputs are
# sized here against a budget 40 ps shorter than the constraints give.
set core [at_mean_arrival clk]
set_output_delay {*}$core -max [expr {370 + 40}] [get_ports out_*]
repair_timing -setup -setup_margin 15 -sequence size
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 15 -hold_missed_only -skip_cell_moves

# Only the new and resized cells move.
set locked {}
foreach name $unchanged {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

# RESULT
read_extracted_wires
puts "eco: after, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
