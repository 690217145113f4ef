# Deliberate test bug: hangs the loads of every clock gate on the gate's own input clock, for the gated flops check to catch.
set bypassed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set source [[$inst findITerm CLK] getNet]
    set gated [[$inst findITerm GCLK] getNet]
    if {$source eq "NULL" || $gated eq "NULL"} continue
    foreach iterm [$gated getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $source
    }
    incr bypassed
}
puts "bypass_gates: $bypassed clock gates bypassed"
