proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "setting $name is missing"; finish }
  return $::env($name)
}

set failures 0
proc fail {text} { puts "FAIL $text"; incr ::failures }
proc pass {text} { puts "ok   $text" }
proc finish {} {
  puts [expr {$::failures ? "floorplan check: $::failures failed" : "floorplan check: all passed"}]
  exit [expr {$::failures ? 1 : 0}]
}

# INPUTS
set level [need DESIGN_NAME]
set def [need CHECK_DEF]
if {![file readable $def]} { fail "cannot read $def"; finish }
if {[catch {
  read_lef [need TECH_LEF]
  foreach lef [concat [need SC_LEF] [need ADDITIONAL_LEFS]] { read_lef $lef }
  read_def $def
} message]} { fail "cannot load the design: $message"; finish }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no design in $def"; finish }
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} { source $::env(CHECK_FAULT) }

# ROUTING LAYERS
set top_layer [need MAX_ROUTING_LAYER]
set allowed [dict get {cpr M7 cpr_tile M6} $level]
if {$top_layer eq $allowed} { pass "signals route up to $top_layer" } else { fail "signals route up to $top_layer, the limit is $allowed" }
set high_wires 0
set limit [[[$block getTech] findLayer $allowed] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] { if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $limit} { incr high_wires } }
}
if {$high_wires} { fail "$high_wires signal wire shapes above $allowed" } else { pass "no signal wire above $allowed" }

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set halo [expr {$level eq "cpr" ? [need CPR_MACRO_HALO] : 0.0}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set grown [expr {([$master getWidth] / double($dbu) + 2 * $halo) * ([$master getHeight] / double($dbu) + 2 * $halo)}]
    set macro_area [expr {$macro_area + ([$master getName] eq "cpr_tile" ? $area : $grown)}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP} && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free [expr {[$die dx] * [$die dy] / double($dbu) / $dbu - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free}]
if {$level eq "cpr"} {
  set target [need CPR_TOP_UTILIZATION]
  set ::env(CPR_FLOW_DIR) [file dirname [file normalize [info script]]]/../flow/cpr
  source $::env(CPR_FLOW_DIR)/geometry.tcl
  set height [expr {[$die dy] / double($dbu)}]
  # The outline may stand at its least height with less than the target, never above it.
  if {$utilization >= $target - 2.0 || abs($height - $least_height) < 0.01} {
    pass [format "top utilization %.1f %% (target %s %%, outline %.2f um tall, least %.2f um)" $utilization $target $height $least_height]
  } else {
    fail [format "top utilization %.1f %% under the target %s %% with an outline %.2f um taller than needed" $utilization $target [expr {$height - $least_height}]]
  }
} else {
  set target [expr {100 * [need TILE_UTILIZATION]}]
  if {abs($utilization - $target) <= 10.0} { pass [format "tile utilization %.1f %%" $utilization] } else { fail [format "tile utilization %.1f %%, target %.0f %%" $utilization $target] }
}

# PIN SIDES
proc side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMin] <= [$die yMin]} { return south }
      if {[$box yMax] >= [$die yMax]} { return north }
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box xMax] >= [$die xMax]} { return east }
    }
  }
  return none
}
set rules [dict get {
  cpr {in_* south out_* north scan_in* south scan_out* north clk west pclk west rst_n west presetn west scan_en west p* west}
  cpr_tile {in_valid south in_data* south scan_en south clk north scan_in* south *scan_out* north in_* north out_* north}
} $level]
set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  foreach {pattern wanted} $rules {
    if {[string match $pattern $name]} {
      if {[side $bterm] ne $wanted} { lappend wrong "$name ([side $bterm], not $wanted)" }
      break
    }
  }
}
if {[llength $wrong]} { fail "[llength $wrong] pins on the wrong side: [lrange $wrong 0 4]" } else { pass "every pin on its side" }

# MACROS
if {$level eq "cpr"} {
  set misplaced {}
  set buffer_boxes {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {cpr_tile fakeregfile_128x64 fakeram7_128x64}} continue
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend misplaced "[$inst getName] is not fixed" }
    set box [$inst getBBox]
    if {$master eq "cpr_tile"} {
      set index [macro_index $inst]
      set column [expr {$index % $columns}]
      set x [expr {$edge + $column * $column_pitch}]
      set y [expr {$south_strip + ($index / $columns) * $row_pitch}]
      if {abs([$box xMin] / double($dbu) - $x) > 0.01 || abs([$box yMin] / double($dbu) - $y) > 0.01 || [$inst getOrient] ne "R0"} {
        lappend misplaced "[$inst getName] not at column $column, row [expr {$index / $columns}], R0"
      }
    } elseif {$master eq "fakeregfile_128x64"} {
      lassign [buffer_index $inst] column word
      lassign [word_place $column $word] x y orient
      if {abs([$box xMin] / double($dbu) - $x) > 0.01 || [$inst getOrient] ne $orient} {
        lappend misplaced "[$inst getName] not at word $word of column $column's group as $orient"
      }
      if {[$box yMin] / double($dbu) < $array_top} { lappend misplaced "[$inst getName] below the north strip" }
      # The pins of an upright SRAM reach M4 tracks only from a y on the 0.048 um pitch.
      if {[$box yMin] % round(0.048 * $dbu) != 0} { lappend misplaced "[$inst getName] pins off the M4 tracks" }
      dict set buffer_boxes $column $word $inst
    } elseif {[$inst getOrient] ne "R0"} {
      lappend misplaced "[$inst getName] turned [$inst getOrient]"
    }
  }
  # Every buffer's pin edge faces a gap of at least 2 um, and each group stays over its own
  # column's half of the die.
  set narrow {}
  dict for {column group} $buffer_boxes {
    if {[dict size $group] != $words} { lappend misplaced "column $column has [dict size $group] buffers"; continue }
    set low [group_x $column]
    if {($column < $columns / 2) != ($low + $group_width <= $middle)} { lappend misplaced "column $column's group on the wrong side" }
    dict for {word inst} $group {
      set box [$inst getBBox]
      set pin_x [expr {[$inst getOrient] eq "R0" ? [$box xMin] : [$box xMax]}]
      set facing {}
      foreach other [$block getInsts] {
        if {![[$other getMaster] isBlock] || $other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        if {[$inst getOrient] eq "R0" && [$other_box xMax] <= $pin_x} { lappend facing [expr {($pin_x - [$other_box xMax]) / double($dbu)}] }
        if {[$inst getOrient] ne "R0" && [$other_box xMin] >= $pin_x} { lappend facing [expr {([$other_box xMin] - $pin_x) / double($dbu)}] }
      }
      if {[llength $facing] && [tcl::mathfunc::min {*}$facing] < 2.0} { lappend narrow [format "%s %.3f um" [$inst getName] [tcl::mathfunc::min {*}$facing]] }
    }
  }
  if {[dict size $buffer_boxes] != $columns} { lappend misplaced "buffers for [dict size $buffer_boxes] of $columns columns" }
  set buffer_count [expr {$words * [dict size $buffer_boxes]}]
  if {[llength $misplaced]} { fail "macros: [lrange $misplaced 0 4]" } else { pass "tiles, $buffer_count buffers and the pilot store placed and oriented" }
  if {[llength $narrow]} { fail "buffers with less than 2 um before their pins: [lrange $narrow 0 4]" } else { pass "every buffer faces its pins into a gap of 2 um or more" }

  # CHANNELS
  set channel_limit 10.0
  if {$column_channel <= $channel_limit && $row_channel <= $channel_limit} {
    pass [format "channels %.3f um between columns and %.3f um between rows" $column_channel $row_channel]
  } else {
    fail [format "channels %.3f and %.3f um, the limit is %.1f um" $column_channel $row_channel $channel_limit]
  }
}

# SCAN CHAINS
# Each chain is traced from its input port through buffers and SI pins to its output port.
proc chain_step {net} {
  set found {}
  foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] } }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found {*}[chain_step [$output getNet]] }
      }
    }
  }
  return $found
}

set chains [dict get {cpr {16 17 18 19 20 21 22 23 24} cpr_tile {0 1}} $level]
set lengths {}
set on_chain 0
foreach chain $chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ended 0
  while {$net ne "NULL" && $length < 100000} {
    set steps [chain_step $net]
    if {[list port "scan_out\[$chain\]"] in $steps} { set ended 1; break }
    set flops [lmap step $steps { expr {[lindex $step 0] eq "flop" ? [lindex $step 1] : [continue]} }]
    if {[llength $flops] != 1} break
    set flop [lindex $flops 0]
    if {[string match *u_reset_sync* [$flop getName]]} { fail "chain $chain holds the reset synchronizer [$flop getName]" }
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {!$ended} { fail "chain $chain does not reach scan_out\[$chain\] after $length flops" }
  dict set lengths $chain $length
  incr on_chain $length
}
set scan_flops 0
foreach inst [$block getInsts] { if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops } }
set core [lmap chain [lrange $chains 0 end-[expr {$level eq "cpr" ? 1 : 0}]] { dict get $lengths $chain }]
set longest [tcl::mathfunc::max {*}$core]
set shortest [tcl::mathfunc::min {*}$core]
if {$shortest > 0 && $longest <= $shortest * 1.05 + 1} { pass "chains of $shortest to $longest flops: $lengths" } else { fail "chains unbalanced: $lengths" }
if {$on_chain == $scan_flops} { pass "all $scan_flops scan flops on a chain" } else { fail "$on_chain of $scan_flops scan flops on a chain" }

finish
