# CLOCK BALANCE
# The builder balances each tap's tree on its own, so the branches below the taps end at different
# times. Delay cells go in ahead of every early branch until it ends with the latest one. A
# branch is a leaf gate with its tree, a tile, or the registers of one leaf net outside the gates.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pad_cell BUFx2_ASAP7_75t_R
# A chain that ends at the registers themselves ends in a stronger cell, so that their clock slew
# stays sharp. BUFx2 driving 20 registers gave 71 ps at the typical corner, against 60 ps.
set drive_cell BUFx6f_ASAP7_75t_R
set tolerance 8.0
set most_pads 40
# The tiles' Liberty views give their own tree as a clock tree path, which arrival times leave out.
set tile_latency $::env(CPR_TILE_INTERNAL_LATENCY)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A pin's branch is the first gate above it, below the root gate, or else its own leaf net.
proc branch_of {iterm} {
  set net [$iterm getNet]
  while 1 {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[is_gate $inst]} {
      set source [driver_of [[$inst findITerm CLK] getNet]]
      if {$source eq "" || ![string match clock_trunk* [[$source getInst] getName]]} { return [list gate [$inst getName]] }
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list net [[$iterm getNet] getName]]
}

proc latency {pins offset} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise] + $offset)}]
  }
  return $latest
}

# The root gate's enable register is clocked a little ahead of the rest, so that its enable reaches
# the gate at the end of the trunk within the gate's setup time.
set enable_lead $::env(CPR_ENABLE_LEAD)
# Gates whose branches are clocked ahead of the rest by the given ps, as pairs of gate and lead.
set gate_leads $::env(CPR_GATE_LEADS)
set enable_register ""
foreach inst [$block getInsts] {
  if {![is_gate $inst]} continue
  set source [driver_of [[$inst findITerm CLK] getNet]]
  if {$source eq "" || ![string match clock_trunk* [[$source getInst] getName]]} continue
  set enable_register [[driver_of [[$inst findITerm ENA] getNet]] getInst]
  while {[$enable_register findITerm CLK] eq "NULL"} {
    set enable_register [[driver_of [[$enable_register findITerm A] getNet]] getInst]
  }
}

foreach clock {clk pclk} {
  set branches {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_register_clock == 1"] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[is_gate $inst]} continue
    if {[[$inst getMaster] getName] eq "cpr_tile"} {
      dict lappend branches [list tiles [[$iterm getNet] getName]] [pin_name $iterm]
    } elseif {$inst eq $enable_register} {
      dict lappend branches [list enable [$inst getName]] [pin_name $iterm]
    } else {
      dict lappend branches [branch_of $iterm] [pin_name $iterm]
    }
  }

  set latest 0.0
  set latencies {}
  dict for {branch pins} $branches {
    set offset [expr {[lindex $branch 0] eq "tiles" ? $tile_latency : 0.0}]
    dict set latencies $branch [latency $pins $offset]
    set latest [expr {max($latest, [dict get $latencies $branch])}]
  }

  set pads 0
  dict for {branch pins} $branches {
    lassign $branch kind name
    set offset [expr {$kind eq "tiles" ? $tile_latency : 0.0}]
    # Where the branch has its leaf net to itself, the delay goes ahead of the net's driver, so that
    # the driver keeps the edge sharp at the pins. The tiles' own tree grows with a slow edge.
    set driver ""
    set target [expr {$kind eq "enable" ? $latest - $enable_lead : $latest}]
    if {$kind eq "gate" && [dict exists $gate_leads $name]} { set target [expr {$latest - [dict get $gate_leads $name]}] }
    if {$kind eq "gate"} {
      set entry [list $name/CLK]
    } elseif {$kind eq "enable"} {
      set entry $pins
    } elseif {[llength $pins] == [llength [[$block findNet $name] getITerms]] - 1} {
      set driver [[driver_of [$block findNet $name]] getInst]
      set entry [list "[$driver getName]/A"]
    } else {
      set entry $pins
    }
    set kept [expr {$driver ne "" && [$driver isDoNotTouch]}]
    if {$kept} { unset_dont_touch [get_cells [$driver getName]] }
    set place [[[sta::sta_to_db_pin [get_pins [lindex $entry 0]]] getInst] getLocation]
    set now [dict get $latencies $branch]
    set chain {}
    for {set count 0} {$target - $now > $tolerance && $count < $most_pads} {incr count} {
      set cell [expr {$count == 0 && [llength $entry] > 2 ? $drive_cell : $pad_cell}]
      set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins $entry] -buffer_name clock_pad \
        -location [lmap value $place { expr {$value / double($dbu)} }]]
      lappend chain $pad
      set entry [list "[get_full_name $pad]/A"]
      set now [latency $pins $offset]
      incr pads
    }
    foreach pad $chain { set_dont_touch $pad }
    if {$kept} { set_dont_touch [get_cells [$driver getName]] }
  }
  puts [format "clock balance: %s, %d branches, latest %.1f ps, %d delay cells" $clock [dict size $branches] $latest $pads]
}

# The balanced tree's cells and the registers are legalized, then locked while the repairs' buffers
# are legalized, so that the clock keeps the wires that the balance measured. Without this the hold
# buffers pushed the tree's buffers out of the control fence, and one gated branch came out 130 ps
# later than measured.
detailed_placement
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[string match clkbuf* $name] || [string match clock_* $name] || [is_gate $inst] || [[$inst getMaster] isSequential]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "clock balance: [llength $locked] cells of the tree and registers locked during repair"

# PORT BUDGETS ON THE BUILT TREE
# The constraints are read again now that the tree exists, so that port delays count from the
# registers' mean clock arrival; repair follows.
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $::env(CPR_FLOW_DIR)/hold_targets.tcl
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

# HOLD
# Hold repair stops at a fifth of the instance count, and the top needs about 12,500 hold
# buffers, more than that. A second pass with a higher cap takes the rest and wins back the setup
# slack that their legalization costs.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose

foreach inst $locked { $inst setPlacementStatus PLACED }
