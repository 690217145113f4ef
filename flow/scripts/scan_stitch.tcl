set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {10 * 0.27}]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return ""
}

# The port whose clock reaches a flop, through clock gates, buffers and inverters.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        if {[string match *dbBTerm* $driver]} { return [$driver getName] }
        set cell [$driver getInst]
        set through ""
        foreach pin {CLK A} {
            set iterm [$cell findITerm $pin]
            if {$iterm ne "NULL"} { set through $iterm; break }
        }
        if {$through eq ""} { return "" }
        set net [$through getNet]
    }
    return ""
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# FLOPS BY CLOCK
array set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port $inst]
    if {$clock eq ""} { error "scan: no clock port reaches [$inst getName]" }
    lappend flops($clock) $inst
}

array set chains {}
foreach {clock input output} $::env(SCAN_CHAINS) {
    lappend chains($clock) [list $input $output]
}
foreach clock [array names flops] {
    if {![info exists chains($clock)]} { error "scan: no chain for the [llength $flops($clock)] flops on $clock" }
}

# STITCHING
# SCAN_CHAINS gives clock, input and output of each chain. A clock's flops are
# parted by x among its chains, and a chain snakes from south to north through
# bands ten rows high, so that it starts near its input and ends near its output.
set index 0
foreach clock [array names chains] {
    if {![info exists flops($clock)]} { error "scan: no scan flop on $clock" }
    set placed {}
    foreach inst $flops($clock) {
        lassign [$inst getLocation] x y
        lappend placed [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    set placed [lsort -real -index 1 $placed]
    set count [llength $chains($clock)]
    set total [llength $placed]
    set part 0
    foreach ports $chains($clock) {
        lassign $ports input output
        set members [lrange $placed [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
        incr part

        set ordered {}
        foreach member $members {
            lassign $member inst x y
            set band [expr {int(floor($y / $band_height))}]
            set key [expr {$band % 2 ? -$x : $x}]
            lappend ordered [list $inst $band $key]
        }
        set ordered [lsort -integer -index 1 [lsort -real -index 2 $ordered]]

        set previous [port_net $block $input]
        foreach member $ordered {
            set inst [lindex $member 0]
            [$inst findITerm SI] connect $previous
            set out [$inst findITerm QN]
            set previous [$out getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_link_[incr index]"]
                $out connect $previous
            }
        }

        # The text ties the scan output low; the tie cell goes and the chain drives the port.
        set port [$block findBTerm $output]
        if {$port eq "NULL"} { error "scan: no port $output" }
        set old [$port getNet]
        if {$old ne "NULL"} {
            $port disconnect
            set loads 0
            foreach iterm [$old getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
            }
            if {!$loads && [llength [$old getBTerms]] == 0} {
                foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
                odb::dbNet_destroy $old
            } elseif {[$old getName] eq $output} {
                # A tie net that keeps other loads must not keep the port's name,
                # or a netlist written from the layout joins it to the port again.
                $old rename "[string map {[ _ ] {}} $output]_tie"
            }
        }

        # Port buffers were put in before the chains existed, so the chain's own buffer goes in here.
        set last [lindex $ordered end 0]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "[string map {[ _ ] {}} $output]_buffer"]
        $buffer setLocation {*}[$last getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        set driven [odb::dbNet_create $block "[string map {[ _ ] {}} $output]_net"]
        [$buffer findITerm Y] connect $driven
        $port connect $driven
        puts "scan: chain $input to $output on $clock, [llength $ordered] flops"
    }
}

global_connect
