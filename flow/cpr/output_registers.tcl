set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPAN OUTPUT REGISTERS
# Each column's corrected and output words sit in the north strip under that column's out_data
# pins, behind one clock gate for each. Left to the placer, column 3's output bits 0 to 15 stood
# in the south strip, 190 um from the rest (run grade-1400, trial 1), the scan stitch then kept
# them there, and their gate's tree grew to six levels, 47 ps later than any other branch, which
# the clock balance gave to every branch. A register that stands farther than the limit from the
# middle of its gate's registers moves there, with the cells between it and its one load.
set limit [expr {40 * $dbu}]
set moved 0
foreach gate [$block getInsts] {
  if {![regexp {^u_span\.column\\?\[\d+\\?\]\.u_gate_(output|correct)\.u_cell$} [$gate getName]]} continue
  set registers {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} { lappend registers [$iterm getInst] }
  }
  set xs [lsort -integer [lmap register $registers { lindex [$register getLocation] 0 }]]
  set ys [lsort -integer [lmap register $registers { lindex [$register getLocation] 1 }]]
  set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
  set middle_y [lindex $ys [expr {[llength $ys] / 2}]]
  foreach register $registers {
    lassign [$register getLocation] x y
    if {abs($x - $middle_x) + abs($y - $middle_y) <= $limit} continue
    set chain [list $register]
    set net [[$register findITerm QN] getNet]
    while {$net ne "NULL"} {
      set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
      if {[llength $loads] != 1 || [llength [$net getBTerms]]} break
      set next [[lindex $loads 0] getInst]
      if {[[$next getMaster] isBlock] || [[$next getMaster] isSequential]} break
      lassign [$next getLocation] next_x next_y
      if {abs($next_x - $x) + abs($next_y - $y) > $limit} break
      lappend chain $next
      set output ""
      foreach iterm [$next getITerms] { if {[$iterm isOutputSignal]} { set output $iterm } }
      if {$output eq ""} break
      set net [$output getNet]
    }
    foreach cell $chain { $cell setLocation $middle_x $middle_y }
    incr moved
  }
}
puts "output registers: $moved span registers moved to the middle of their gate's registers"
