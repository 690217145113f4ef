source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ROUTER_HOOKS)
load_design 5_start.odb 5_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(ECO_REPORTS)
file mkdir $reports

source $::env(ECO_CONES)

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
# The netlist names registers plainly; the database escapes their brackets.
proc db_name {name} { string map {[ \\[ ] \\]} $name }

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [db_name $name]] }
  return $inst
}

set registers {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  dict set registers [lindex [split [string map {\\ {}} [$inst getName]] $] 0] $inst
}

# START CELLS
set start_cells {}
set start_places {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getMaster]
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# FILL OUT
# Fill takes every free site. It is noted, taken out and put back after routing wherever no new
# cell stands.
set fill {}
foreach inst [$block getInsts] {
  if {[$inst getSourceType] ne "DIST" || ![string match FILLER_* [$inst getName]]} continue
  lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
puts "eco: [llength $fill] fill cells taken out"
global_route -start_incremental

# CONE CELLS
set touched {}
set created {}
proc eco_net {name} {
  set block [ord::get_db_block]
  set full "eco_[regsub -all {[^A-Za-z0-9_]} $name _]"
  set net [$block findNet $full]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $full] }
  return $net
}

proc start_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "eco_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]_$pin"]
    $iterm connect $net
  }
  return $net
}

set new_flops {}
foreach register [dict get $cones registers] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} [dict get $register master] -> drive flavour]} {
    error "eco: new register [dict get $register name] is a [dict get $register master]"
  }
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] [db_name [dict get $register name]]]
  [$flop findITerm QN] connect [eco_net [dict get $register output]]
  dict set new_flops [dict get $register register] $flop
  lappend created $flop
}

proc reference_net {reference} {
  global new_flops registers touched
  set block [ord::get_db_block]
  lassign $reference kind name pin
  if {$kind eq "layout"} { set name [lindex $reference 1] }
  switch $kind {
    net { return [eco_net $name] }
    new { return [[[dict get $new_flops $name] findITerm QN] getNet] }
    register {
      if {![dict exists $registers $name]} { error "eco: register $name of a cone is not in the database" }
      set net [start_net [dict get $registers $name] $pin]
    }
    pin {
      set inst [find_inst $name]
      if {$inst eq "NULL"} { error "eco: cell $name of a cone is not in the database" }
      set net [start_net $inst $pin]
    }
    layout {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [db_name $name]] }
      if {$net eq "NULL"} { error "eco: layout net $name of a cone is not in the database" }
    }
    port {
      set port [$block findBTerm $name]
      if {$port eq "NULL"} { error "eco: port $name of a cone is not in the database" }
      set net [$port getNet]
    }
    default { error "eco: unknown reference $reference" }
  }
  dict set touched [$net getName] 1
  return $net
}

foreach cell [dict get $cones cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} { error "eco: no master [dict get $cell master]" }
  set inst [odb::dbInst_create $block $master "eco_[regsub -all {[^A-Za-z0-9_]} [dict get $cell name] _]"]
  foreach connection [dict get $cell pins] {
    lassign $connection pin reference
    [$inst findITerm $pin] connect [reference_net $reference]
  }
  lappend created $inst
}
foreach register [dict get $cones registers] {
  [[dict get $new_flops [dict get $register register]] findITerm D] connect [reference_net [dict get $register d]]
}
puts "eco: [llength $created] cells created, [dict size $new_flops] of them flops"

# CHANGED ENDS
set freed {}
foreach end [dict get $cones ends] {
  lassign [dict get $end end] kind name pin
  if {$kind ne "register"} { error "eco: changed end [dict get $end end] is not a register input" }
  set iterm [[dict get $registers $name] findITerm $pin]
  lappend freed [$iterm getNet]
  $iterm disconnect
  $iterm connect [reference_net [dict get $end net]]
}

# DEAD CELLS
# A start cell whose outputs no longer reach a load goes, and so do the cells behind it.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
  return $count
}

set removed {}
while {[llength $freed]} {
  set net [lindex $freed 0]
  set freed [lrange $freed 1 end]
  if {[loads $net] > 0} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} { incr outputs }
  }
  if {$outputs} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend freed [$iterm getNet]
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $removed] start cells left without loads removed"

# FIRST PLACES
# Each new cell starts at the mean of the cells that it connects to, the start cells fixed, and
# north of the upper tile row. The checker's registers that the counts read sit partly in the row
# channel, whose tracks were full before the ECO: new cells placed there left the router over a
# hundred violations. The counts read registers only, so the wires over the tile cost no cycle.
set band_floor 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cpr_tile"} { set band_floor [expr {max($band_floor, [[$inst getBBox] yMax])}] }
}
# The band's lowest rows hold the buffers of the tiles' north-edge outputs. With the new cells
# there the router moved those outputs' wires (one of the reduction's inputs gained 6.7 fF, and
# its column sum missed setup by 2.3 ps at sign-off), so the new cells stay 4 um above the tiles.
set band_floor [expr {$band_floor + round(4.0 * $dbu)}]
set created_names [lmap inst $created { $inst getName }]
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} { lappend found [$other getInst] }
    }
  }
  return $found
}
set position {}
foreach inst $created { dict set position [$inst getName] {} }
for {set round 0} {$round < 30} {incr round} {
  foreach inst $created {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [neighbours $inst] {
      set name [$other getName]
      if {[dict exists $position $name]} {
        set place [dict get $position $name]
        if {$place eq ""} continue
        lassign $place x y
      } else {
        lassign [$other getLocation] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count} { dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {max($band_floor, $sum_y / $count)}]] }
  }
}

# NEAREST COPIES
# Where the layout carries a signal that a new cell reads as several buffered copies, the new cell
# takes the copy whose driver is nearest to it. New wires over the tiles on M7 run beside the
# buses there and load them: one of the reduction's inputs gained 6 fF that way.
set retaken 0
foreach cell [dict get $cones cells] {
  set inst [$block findInst "eco_[regsub -all {[^A-Za-z0-9_]} [dict get $cell name] _]"]
  lassign [dict get $position [$inst getName]] x y
  foreach connection [dict get $cell pins] {
    lassign $connection pin reference
    set kind [lindex $reference 0]
    if {$kind eq "layout"} {
      set copies [lindex $reference 2]
    } elseif {$kind eq "register"} {
      set copies [lindex $reference 3]
    } else {
      continue
    }
    set best ""
    foreach name $copies {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [db_name $name]] }
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
      lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    if {$best eq ""} continue
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq [lindex $best 1]} continue
    $iterm disconnect
    $iterm connect [lindex $best 1]
    dict set touched [[lindex $best 1] getName] 1
    incr retaken
  }
}
puts "eco: $retaken inputs of new cells moved to a nearer copy of their signal"

# CLOCK
# A new clock gate takes the clock net of the existing gate beside it. A new flop hangs on its
# new gate, or on the leaves of the tree that clocks the register or gate whose clock it shares,
# the leaf nearest to it and at most eight more flops on each, so that no leaf's own sinks see
# much more load.
proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CLKBUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend sinks $inst
      }
    }
    if {[llength $sinks]} { lappend leaves [list $net $sinks] }
  }
  return $leaves
}

proc sibling_inst {reference} {
  global registers
  lassign $reference kind name
  if {$kind eq "gates"} { return [nearest_gate $name] }
  if {$kind eq "register"} { return [dict get $registers $name] }
  set inst [find_inst $name]
  if {$inst eq "NULL"} { error "eco: clock sibling $name is not in the database" }
  return $inst
}

# The leaves that can clock a flop whose clock is like that of a start cell.
proc sibling_leaves {reference} {
  set inst [sibling_inst $reference]
  if {[lindex $reference 0] eq "gate"} { return [clock_leaves [[$inst findITerm GCLK] getNet]] }
  set net [[$inst findITerm CLK] getNet]
  return [list [list $net [clock_sinks $net]]]
}

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} { lappend sinks [$iterm getInst] }
  }
  return $sinks
}

# Of the existing gates on the new gate's clock net within 40 um of its flops, the one whose own
# flops launch with the most setup slack. Each gate hangs on a branch of its own, balanced by
# small delay buffers, so the new gate stands right beside the one whose branch it takes, adds
# only its clock pin there, and that branch's flops come a little later: a branch of the
# reduction took 7 ps off the top's worst path. Gates in the rows of the tile outputs' buffers are
# passed over, for the reason given at the first places.
proc nearest_gate {names} {
  global gate_middle band_floor dbu
  lassign $gate_middle x y
  set best ""
  foreach name $names {
    set inst [find_inst $name]
    if {$inst eq "NULL"} { error "eco: clock gate $name is not in the database" }
    lassign [$inst getLocation] gx gy
    if {$gy < $band_floor || abs($gx - $x) + abs($gy - $y) > 40 * $dbu} continue
    set slack 1e30
    foreach leaf [clock_leaves [[$inst findITerm GCLK] getNet]] {
      foreach sink [lindex $leaf 1] {
        set pin [get_pins -quiet "[$sink getName]/QN"]
        if {[llength $pin]} { set slack [expr {min($slack, [get_property $pin slack_max])}] }
      }
    }
    if {$best eq "" || $slack > [lindex $best 0]} { set best [list $slack $inst] }
  }
  if {$best eq ""} { error "eco: no clock gate near the new gate's flops above the tile outputs' rows" }
  puts "eco: the new gate takes the branch of [[lindex $best 1] getName], whose flops launch with [format %.1f [lindex $best 0]] ps"
  return [lindex $best 1]
}

set new_gates {}
set gate_clock {}
set gate_flops {}
foreach gate [dict get $cones gates] {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach register [dict get $cones registers] {
    if {[dict get $register clock] ne [list new_gate [dict get $gate name]]} continue
    lassign [dict get $position [[dict get $new_flops [dict get $register register]] getName]] fx fy
    set sum_x [expr {$sum_x + $fx}]
    set sum_y [expr {$sum_y + $fy}]
    incr count
  }
  set gate_middle [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set sibling [sibling_inst [dict get $gate clock]]
  set gate_clock_inst([dict get $gate name]) $sibling
  set inst [odb::dbInst_create $block [$db findMaster [dict get $gate master]] [db_name [dict get $gate name]]]
  [$inst findITerm CLK] connect [[$sibling findITerm CLK] getNet]
  [$inst findITerm GCLK] connect [eco_net [dict get $gate output]]
  [$inst findITerm ENA] connect [reference_net [dict get $gate enable]]
  set test [$sibling findITerm SE]
  if {$test ne "NULL" && [$test getNet] ne "NULL"} {
    [$inst findITerm SE] connect [$test getNet]
  } else {
    [$inst findITerm SE] connect [reference_net [dict get $gate test]]
  }
  dict set touched [[[$sibling findITerm CLK] getNet] getName] 1
  dict set new_gates [dict get $gate name] $inst
  lappend created $inst
  dict set position [$inst getName] [$sibling getLocation]
  dict set gate_clock [dict get $gate name] [dict get $gate clock]
  puts "eco: new clock gate [$inst getName] on the clock of [$sibling getName]"
}

set leaf_of {}
set clocked_on {}
set used {}
foreach register [dict get $cones registers] {
  set flop [dict get $new_flops [dict get $register register]]
  set clock [dict get $register clock]
  lassign [dict get $position [$flop getName]] x y
  if {[lindex $clock 0] eq "new_gate"} {
    set gate [dict get $new_gates [lindex $clock 1]]
    set net [[$gate findITerm GCLK] getNet]
    set sibling $gate_clock_inst([lindex $clock 1])
    set sinks [concat {*}[lmap leaf [clock_leaves [[$sibling findITerm GCLK] getNet]] { lindex $leaf 1 }]]
    dict lappend gate_flops [lindex $clock 1] $flop
  } else {
    set best ""
    foreach leaf [sibling_leaves $clock] {
      lassign $leaf leaf_net leaf_sinks
      if {[dict exists $used [$leaf_net getName]] && [dict get $used [$leaf_net getName]] >= 8} continue
      set distance 1e30
      foreach sink $leaf_sinks {
        lassign [$sink getLocation] sx sy
        set distance [expr {min($distance, abs($sx - $x) + abs($sy - $y))}]
      }
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $leaf_net $leaf_sinks] }
    }
    if {$best eq ""} { error "eco: no leaf takes [$flop getName]" }
    lassign $best distance net sinks
    dict incr used [$net getName]
  }
  [$flop findITerm CLK] connect $net
  dict set touched [$net getName] 1
  dict set leaf_of [$flop getName] $sinks
  dict lappend clocked_on [$net getName] $flop
}
dict for {net flops} $clocked_on { puts "eco: [llength $flops] new flops on clock net $net" }

# A new gate stands beside the gate whose clock it takes, so that its clock pin adds little
# wire to that net, and drives its flops, which gather round one leaf buffer of the size that
# the tree builder gave the other leaves of the checker. Without it the
# gate alone drove 20 flops with a slew of 586 ps and reached them 320 ps after the other leaves.
dict for {name inst} $new_gates {
  set sum_x 0.0
  set sum_y 0.0
  set flops [dict get $gate_flops $name]
  foreach flop $flops {
    lassign [dict get $position [$flop getName]] fx fy
    set sum_x [expr {$sum_x + $fx}]
    set sum_y [expr {$sum_y + $fy}]
  }
  set middle [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
  foreach flop $flops { dict set position [$flop getName] $middle }

  set gated [[$inst findITerm GCLK] getNet]
  $gated setSigType CLOCK
  set leaf_net [odb::dbNet_create $block "[$gated getName]_leaf"]
  $leaf_net setSigType CLOCK
  set leaf [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_L] "[$gated getName]_leaf_buffer"]
  [$leaf findITerm A] connect $gated
  [$leaf findITerm Y] connect $leaf_net
  foreach flop $flops {
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $leaf_net
  }
  dict set position [$leaf getName] $middle
  lappend created $leaf
  dict set clocked_on [$leaf_net getName] [dict get $clocked_on [$gated getName]]
  dict unset clocked_on [$gated getName]
}

# SCAN
# The flops of one clock net go into a chain ahead of a flop of that net, or of the tree beside
# a new gate, whose own scan input comes from the same net where such a pair exists, so that the
# shift paths stay short. Scan enable comes from the same flop's net.
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { return $inst }
    set input ""
    foreach pin [$inst getITerms] { if {[$pin isInputSignal]} { set input $pin } }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

dict for {net flops} $clocked_on {
  set sinks [dict get $leaf_of [[lindex $flops 0] getName]]
  set sinks [lsearch -all -inline -not -regexp $sinks {u_reset_sync}]
  lassign [dict get $position [[lindex $flops 0] getName]] x y
  set sinks [lmap entry [lsort -real -index 0 [lmap sink $sinks {
    lassign [$sink getLocation] sx sy
    list [expr {abs($sx - $x) + abs($sy - $y)}] $sink
  }]] { lindex $entry 1 }]
  set target ""
  foreach sink $sinks {
    if {[$sink findITerm SI] eq "NULL"} continue
    set source [scan_source [$sink findITerm SI]]
    if {$source ne "" && [lsearch $sinks $source] >= 0} { set target $sink; break }
  }
  if {$target eq ""} {
    foreach sink $sinks { if {[$sink findITerm SI] ne "NULL"} { set target $sink; break } }
  }
  if {$target eq ""} { error "eco: no scan flop beside the flops of $net" }
  set scan_enable [[$target findITerm SE] getNet]
  set previous [[$target findITerm SI] getNet]
  dict set touched [$previous getName] 1
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    [$flop findITerm SE] connect $scan_enable
    set previous [[$flop findITerm QN] getNet]
  }
  dict set touched [$scan_enable getName] 1
  [$target findITerm SI] disconnect
  [$target findITerm SI] connect $previous
  puts "eco: [llength $flops] flops into the chain ahead of [$target getName]"
}

# PLACEMENT
foreach inst $created {
  lassign [dict get $position [$inst getName]] x y
  if {$x eq ""} { error "eco: [$inst getName] has no placed neighbour" }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}
global_connect

# Start cells are held for the legalizer and then get their own status back, taps and macros
# their fixed one. The legalizer still moves two held buffers at the west end of the row on the
# upper tiles' top edge by one site, as does the repair's own legalizing; they go back to their
# places of release 1.1, where they were routed.
proc lock_start {status} {
  global start_places
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} continue
    lassign [dict get $start_places $name] x y orient original
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      puts "eco: the legalizer moved start cell $name to [$inst getLocation], which goes back to $x $y"
      $inst setPlacementStatus PLACED
      $inst setLocation $x $y
      $inst setOrient $orient
    }
    if {$status eq "LOCKED"} {
      if {$original in {PLACED LOCKED FIRM}} { $inst setPlacementStatus FIRM }
    } else {
      $inst setPlacementStatus $original
    }
  }
}
lock_start LOCKED
detailed_placement
lock_start PLACED

# REPAIR
# Only new cells are sized or rebuilt, and new buffers go only on nets; no start cell changes.
# The base flow's routed repair sizes cells alone, because a full repair of the whole top was
# worse than it began; here only the new logic can change.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 15 -skip_cell_moves
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 15 -hold_missed_only -skip_cell_moves
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {cap slew fanout}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 0 }
}
lock_start LOCKED
detailed_placement
lock_start PLACED
check_placement -verbose

# ROUTING
# Every net whose pins changed loses its wires and is routed again.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} { dict set touched [[$iterm getNet] getName] 1 }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr rerouted }
}
puts "eco: [dict size $touched] nets touched, $rerouted of them with wires taken out"
global_route -end_incremental

# The router moves routed wires to make way for new ones, and moved wires of release 1.1 loaded
# its worst paths (one of the reduction's inputs gained 11 fF). Every net that still has its
# wires is routed first and gives way last.
set kept_nets {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![$net isSpecial]} { lappend kept_nets [$net getName] }
}
puts "eco: [llength $kept_nets] routed nets give way last"
route_keeping $kept_nets -droute_end_iter 64 -verbose 1

# ROUTED REPAIR
# Timed again on the extracted wires, where the new wires' neighbours show. Setup is mended by
# new buffers alone, also on nets of release 1.1 (the new wires over the tiles loaded one of the
# reduction's inputs by 6 to 11 fF); no start cell is sized or moved.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} { read_spef -corner $corner $spef }
puts "eco: routed, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
set before_round [lsort [lmap inst [$block getInsts] { $inst getName }]]
global_route -start_incremental
repair_timing -setup -setup_margin 15 -sequence buffer -skip_cell_moves
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 15 -hold_missed_only -skip_cell_moves
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 0 }
}
set round_cells {}
foreach inst [$block getInsts] {
  if {[lsearch -sorted $before_round [$inst getName]] < 0} { lappend round_cells $inst }
}
puts "eco: routed repair added [llength $round_cells] cells"
if {[llength $round_cells]} {
  lock_start LOCKED
  detailed_placement
  lock_start PLACED
  check_placement -verbose
  foreach inst $round_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1

# FILL BACK
# The noted fill goes back wherever it overlaps no new cell; the gaps left take new fill.
set occupied {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped {}
foreach entry $fill {
  lassign $entry name master x y orient
  set cell [$db findMaster $master]
  set x_max [expr {$x + [$cell getWidth]}]
  set clash 0
  if {[dict exists $occupied $y]} {
    foreach span [dict get $occupied $y] {
      if {[lindex $span 0] < $x_max && [lindex $span 1] > $x} { set clash 1; break }
    }
  }
  if {$clash} { lappend dropped $name; continue }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType DIST
  incr restored
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
puts "eco: $restored fill cells put back, [llength $dropped] under new cells"

# RESULT
lock_start LOCKED
lock_start PLACED
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} { read_spef -corner $corner $spef }
puts "eco: after, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    if {![string match ECO_FILLER_* $name]} { lappend added $name }
  } elseif {[dict get $start_cells $name] ne [$inst getMaster]} {
    lappend resized $name
  }
}
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $dropped] fill cells removed, [llength $resized] resized"
foreach {file names} [list added.txt $added removed.txt $removed fill_removed.txt $dropped resized.txt $resized \
                            new_flops.txt [lmap flop [dict values $new_flops] { $flop getName }]] {
  set stream [open $reports/$file w]
  puts $stream [join $names \n]
  close $stream
}
write_db $::env(RESULTS_DIR)/5_route.odb
