# Deliberate test bug: one tile reads a copy of the tile's SPEF whose clock input net has 200 times its resistance, so that the whole tree of that tile comes late, for the flat timing and clock checks to catch.
set fault_tile [setting FLAT_FAULT_TILE]
set fault_spef [file join $out late_clock.spef]

set stream [open $tile_spef]
set lines [split [read $stream] "\n"]
close $stream

set clock_id ""
foreach line $lines {
    if {[regexp {^(\*\d+) clk$} $line -> clock_id]} break
}
if {$clock_id eq ""} { error "fault: no clk net in $tile_spef" }

set spoiled {}
set section ""
set scaled 0
foreach line $lines {
    if {[regexp {^\*D_NET (\S+)} $line -> net]} { set section [expr {$net eq $clock_id ? "net" : ""}] }
    if {$section ne "" && $line eq "*RES"} { set section res }
    if {$section ne "" && $line eq "*END"} { set section "" }
    if {$section eq "res" && [regexp {^(\d+ \S+ \S+) (\S+)\s*$} $line -> head ohms]} {
        set line "$head [expr {200 * $ohms}]"
        incr scaled
    }
    lappend spoiled $line
}
if {$scaled == 0} { error "fault: the clk net of $tile_spef has no resistor" }

set stream [open $fault_spef w]
puts -nonewline $stream [join $spoiled "\n"]
close $stream
read_spef -path $fault_tile $fault_spef
puts "fault: $scaled resistors of clk in $fault_tile at 200 times their value"
