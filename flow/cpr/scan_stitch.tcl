set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 8
set first_core_chain 16
set pclk_chain 24
set band [expr {round(5.0 * $dbu)}]

proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

# Order by bands of 5 um from south to north, alternating west and east within a band.
proc snake {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Flops of one clock net follow each other, and the nets follow in the snake order of their
# middles. Neighbours on different leaf gates took most of the top's shift-mode hold buffers.
proc by_clock {flops band} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {net members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set row [expr {$sum_y / $count / $band}]
    set x [expr {$sum_x / $count}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $members]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered {*}[snake [lindex $entry 2] $band]
  }
  return $ordered
}

proc stitch {block flops input output} {
  # A chain must not end on the first stage of a synchronizer, so such a flop moves one place forward.
  set last [lindex $flops end]
  if {[string match *first_stage* [$last getName]] && [llength $flops] > 1} {
    set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
  }
  set previous [[$block findBTerm $input] getNet]
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }
  set port [$block findBTerm $output]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  # The RTL ties the output low until stitching, so a tie cell left without loads goes.
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set iterms [$tied getITerms]
    if {[llength $iterms] == 1 && [string match TIELO* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      odb::dbInst_destroy [[lindex $iterms 0] getInst]
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    } elseif {[$tied getName] eq $output} {
      # A tie net that keeps other loads must not keep the port's name, or a
      # netlist written from the layout joins it to the port again.
      $tied rename "[string map {[ _ ] {}} $output]_tie"
    }
  }
}

# CORE CHAINS
# The clk flops are cut into 8 slices of equal count from west to east, one chain each.
set core [scan_flops clk]
set keyed [lmap inst $core { list [lindex [$inst getLocation] 0] $inst }]
set sorted [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
set count [llength $sorted]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set low [expr {$chain * $count / $core_chains}]
  set high [expr {($chain + 1) * $count / $core_chains - 1}]
  set flops [by_clock [lrange $sorted $low $high] $band]
  set index [expr {$first_core_chain + $chain}]
  stitch $block $flops "scan_in\[$index\]" "scan_out\[$index\]"
  puts "scan: chain $index has [llength $flops] flops"
}

# PCLK CHAIN
set apb [by_clock [scan_flops pclk] $band]
stitch $block $apb "scan_in\[$pclk_chain\]" "scan_out\[$pclk_chain\]"
puts "scan: chain $pclk_chain has [llength $apb] flops"
