proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "flat: setting $name is missing" }
    return $::env($name)
}

proc readable {path} {
    if {![file readable $path]} { error "flat: cannot read $path" }
    return $path
}

set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set source [setting FLAT_SOURCE]
set out [setting FLAT_OUT]
file mkdir $out
puts "flat: top from $source, tile from [file tail [setting FLAT_TILE_NETLIST]], mode $mode, corner $corner"

# LIBRARIES
# Only this corner's cell Liberty is read, so that no arc mixes corners.
set cell_libraries [setting FLAT_LIBERTY]
if {[llength $cell_libraries] != 15} { error "flat: [llength $cell_libraries] cell Liberty files for $corner, 15 expected" }
foreach library [concat $cell_libraries [setting FLAT_MACRO_LIBERTY]] {
    read_liberty [readable $library]
}

# NETLISTS
read_verilog [readable [setting FLAT_TILE_NETLIST]]
read_verilog [readable [setting FLAT_TOP_NETLIST]]
link_design cpr

set tiles [get_cells -filter "ref_name == cpr_tile" *]
if {[llength $tiles] != 16} { error "flat: the top holds [llength $tiles] tiles, 16 expected" }
foreach tile $tiles {
    if {![get_property $tile is_hierarchical]} { error "flat: [get_full_name $tile] is not linked to the tile's netlist" }
}

# Taps, fill and decap are the only cells that may lack a timing model.
set masters {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    dict incr masters [get_property $cell ref_name]
}
set blind {}
dict for {master count} $masters {
    if {[get_lib_cells -quiet */$master] ne ""} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    lappend blind "$master ($count)"
}
if {[llength $blind]} { error "flat: cells without Liberty: [join $blind {, }]" }
puts "flat: [tcl::mathop::+ {*}[dict values $masters]] cells over [llength $tiles] tiles and the top"

# PARASITICS
set tile_spef [readable [setting FLAT_TILE_SPEF]]
read_spef [readable [setting FLAT_TOP_SPEF]]
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
}

# A driver without parasitics fails the load only when its net has loads. Tie cells are left
# out, because the tile's SPEF files its scan tie net under the scan output's name.
proc unannotated_loaded_drivers {} {
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    set found {}
    foreach line [split $report "\n"] {
        if {[regexp {^Found (\d+) partially} $line -> partial] && $partial > 0} {
            error "flat: $partial drivers are partly without parasitics"
        }
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            if {[string match TIE* [get_property [get_property $pin instance] ref_name]]} continue
            set net [get_nets -quiet -of_objects $pin]
        } else {
            set port [get_ports -quiet $name]
            if {$port eq ""} { error "flat: unannotated driver $name is neither a pin nor a port" }
            set net [get_nets -quiet $name]
        }
        if {$net eq ""} continue
        set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
        if {$ends > 1} { lappend found $name }
    }
    return $found
}
set bare [unannotated_loaded_drivers]
if {[llength $bare]} {
    error "flat: [llength $bare] loaded nets without parasitics, such as [join [lrange $bare 0 4] {, }]"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc [readable [setting FLAT_SDC]]
set_propagated_clock [all_clocks]

if {[info exists ::env(FLAT_FAULT)] && $::env(FLAT_FAULT) ne ""} { source [readable $::env(FLAT_FAULT)] }
