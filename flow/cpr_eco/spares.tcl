source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ROUTER_HOOKS)
load_design 5_start.odb 5_start.sdc
set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)
file mkdir $reports

source $::env(ECO_EDITS)

# TIMING BEFORE
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $::env(CPR_FLOW_DIR)/hold_targets.tcl
set spef $::env(RESULTS_DIR)/5_eco.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} { read_spef -corner $corner $spef }
puts "eco: before, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# NAMES
# The edits name cells as the netlist does; the database escapes their brackets.
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { error "eco: no cell $name" }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}

# START CELLS
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# EDITS
# Only connections change. A taken spare and its tie net are released from dont_touch for the edit
# and held again after it, so that no later step resizes or buffers them.
global_route -start_incremental
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
  odb::dbNet_create $block $name
}
set touched {}
set taken {}
foreach edit $eco_edits {
  lassign $edit action inst_name pin net_name
  set inst [find_inst $inst_name]
  set net [find_net $net_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }
  if {$action eq "connect"} { dict set taken $inst_name 1 }
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}
foreach name [dict keys $taken] { [find_inst $name] setDoNotTouch 1 }
puts "eco: [llength $eco_edits] connections made, [dict size $taken] spares taken, [llength $eco_nets] new nets"

set stream [open $reports/touched.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream

# ROUTING
# Every net whose pins changed loses its wires and is routed again within ECO_ROUTING_LAYERS. Nets
# that keep their wires are routed first and give way last.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr rerouted }
}
puts "eco: [dict size $touched] nets touched, $rerouted of them with wires taken out"
set_routing_layers -signal $::env(ECO_ROUTING_LAYERS)
global_route -end_incremental

# HELD CLOCK NETS
# The router moves clock wires to make way, whatever their wire type or dont_touch. Each clock net
# therefore gives its wire up for the route and is made special, with the same shapes as special
# wires. After the route the special wires go and the net takes its own wire back unchanged, so
# that no clock net is left special (a special net reads as changed in the frozen check).
proc wire_shapes {wire} {
  set shapes {}
  set shape [odb::dbShape]
  set walk [odb::dbWireShapeItr]
  $walk begin $wire
  while {[$walk next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lappend shapes [list via $via {*}$box]
    } else {
      lappend shapes [list wire [$shape getTechLayer] {*}$box]
    }
  }
  return $shapes
}

set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} { continue }
  if {[dict exists $touched [$net getName]]} { error "eco: the edits touch clock net [$net getName]" }
  set wire [$net getWire]
  set shapes [wire_shapes $wire]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    lassign $shape kind object x0 y0 x1 y1
    if {$kind eq "via"} {
      # A via is placed by its origin, which lies off its box by the via's own offset.
      set extent [$object getBBox]
      odb::dbSBox_create $swire $object [expr {$x0 - [$extent xMin]}] [expr {$y0 - [$extent yMin]}] NONE
    } else {
      odb::dbSBox_create $swire $object $x0 $y0 $x1 $y1 NONE
    }
  }
  $wire detach
  $net setSpecial
  dict set held [$net getName] [list $wire $shapes]
}
puts "eco: [dict size $held] clock nets held"

set kept_nets {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![$net isSpecial]} { lappend kept_nets [$net getName] }
}
# The router may leave a few violations after one call; a further call goes on from there.
proc route_violations {report} {
  if {![file exists $report]} { return 0 }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}
set drc_report $reports/route_drc.rpt
route_keeping $kept_nets -droute_end_iter 64 -verbose 1 -output_drc $drc_report
for {set call 2} {$call <= 3 && [route_violations $drc_report] > 0} {incr call} {
  puts "eco: [route_violations $drc_report] router violations, call $call"
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc $drc_report
}
if {[route_violations $drc_report] > 0} {
  write_def $reports/routed.def
  error "eco: [route_violations $drc_report] router violations are left"
}

# RELEASE OF THE CLOCK NETS
set moved 0
dict for {name saved} $held {
  lassign $saved wire shapes
  set net [$block findNet $name]
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
  if {[$net getWire] ne "NULL"} { error "eco: the router wired held clock net $name" }
  $wire attach $net
  if {[wire_shapes $wire] ne $shapes} { incr moved }
}
puts "eco: [dict size $held] clock nets released, $moved of them changed"
if {$moved} { error "eco: $moved held clock nets changed" }

# The held wires are ordinary wires again, so the rules are checked once more against them.
set held_drc_report $reports/held_drc.rpt
drt::check_drc -output_file $held_drc_report
write_def $reports/routed.def
if {[route_violations $held_drc_report] > 0} {
  error "eco: [route_violations $held_drc_report] violations with the clock wires back"
}

# RESULT
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} { read_spef -corner $corner $spef }
puts "eco: after, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
report_checks -path_delay max -through [get_nets $eco_nets] -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/eco_setup.txt
report_checks -path_delay min -through [get_nets $eco_nets] -format full_clock_expanded -digits 1 > $reports/eco_hold.txt

set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} { incr added; continue }
  if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
puts "eco: $added cells added, $changed start cells resized or moved"
if {$added || $changed} { error "eco: a metal-only change must add, size and move no cell" }
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
