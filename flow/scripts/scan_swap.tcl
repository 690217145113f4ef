set block [ord::get_db_block]
set db [ord::get_db]
set skip [expr {[info exists ::env(SCAN_SKIP)] ? $::env(SCAN_SKIP) : ""}]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} { error "scan: the design has no scan_en port" }
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    $enable_port connect $enable
}

# SCAN FLOPS
# Flops that match SCAN_SKIP (reset synchronizers) stay plain and off the chains.
set swapped 0
set kept 0
set others {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master]} continue
    set skipped 0
    foreach pattern $skip {
        if {[string match $pattern $name]} { set skipped 1 }
    }
    if {$skipped} {
        incr kept
        continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} {
        lappend others "$name ($master)"
        continue
    }
    # The scan twin has two more pins, which swapMaster refuses, so the flop is made anew under its own name.
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $enable
    incr swapped
}
if {[llength $others]} { error "scan: flops without a scan twin: [join [lrange $others 0 9] {, }]" }
puts "scan: $swapped flops swapped, $kept kept plain"

# Shift paths are timed in the flow too, so that they get hold repair; sign-off
# holds scan_en by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
