# One corner a session: with several loaded, every view would get the slow corner's clock-to-output.
set corner $::env(TOP_VIEWS_CORNER)
set out $::env(TOP_VIEWS_DIR)

foreach lib $::env(TOP_VIEWS_LIBS) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The model would count the drivers of the ports into every arc, so the constraints are read
# without their set_driving_cell lines.
set sdc [open $::env(TOP_VIEWS_SDC)]
set text [read $sdc]
close $sdc
set copy [open $out/cpr_views.sdc w]
puts $copy [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell}] \n]
close $copy
set ::clock_tree_built 1
read_sdc $out/cpr_views.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# The model keeps the scan arcs, so that a chip can time shift through the block too.
unset_case_analysis [get_ports scan_en]

write_timing_model -library_name cpr_$corner $out/cpr_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/cpr.lef

    # SUPPLY PINS
    # The abstract makes every layer of the grid a pin shape of the supply nets. The chip meets
    # the block on the M9 straps alone, so the shapes below M9 are moved to the obstructions.
    set stream [open $out/cpr.lef]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    set kept {}
    set moved {}
    set supply 0
    set layer ""
    foreach line $lines {
        if {[regexp {^\s*(PIN|OBS)\M} $line]} { set supply 0 }
        if {[regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} { set supply 1 }
        regexp {^\s*LAYER\s+(\S+)} $line -> layer
        if {$supply && $layer ne "M9" && [regexp {^\s*(LAYER|RECT|POLYGON)\M} $line -> word]} {
            if {$word eq "POLYGON"} { error "views: a supply polygon on $layer, which this step does not move" }
            if {$word eq "RECT"} { dict lappend moved $layer [string trim $line] }
            continue
        }
        lappend kept $line
    }
    set obstructions [lsearch -regexp $kept {^\s*OBS\s*$}]
    if {$obstructions < 0} { error "views: the abstract has no obstructions to take the supply shapes" }
    set shapes {}
    dict for {layer boxes} $moved {
        lappend shapes "    LAYER $layer ;"
        foreach box $boxes { lappend shapes "     $box" }
    }
    set stream [open $out/cpr.lef w]
    puts $stream [join [linsert $kept [expr {$obstructions + 1}] {*}$shapes] \n]
    close $stream
    puts "views: [llength [concat {*}[dict values $moved]]] supply shapes below M9 moved to the obstructions"
}
