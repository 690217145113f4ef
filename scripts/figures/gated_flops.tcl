source [file dirname [info script]]/load.tcl

# A flop counts as gated when its clock net leads back to a clock gate through buffers and inverters alone.
proc behind_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return 0 }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} { return 1 }
        if {![regexp {^(BUF|INV|HB|CKINV)} $master]} { return 0 }
        set net [[$cell findITerm A] getNet]
    }
    return 0
}

set flops 0
set gated 0
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    incr flops
    incr gated [behind_gate $inst]
}
if {$flops == 0} { error "figure: no flop in $database" }

puts "figure: $gated of $flops flops of $level are behind clock gates"
report_figure gated_flops_$level [expr {100.0 * $gated / $flops}] >=
