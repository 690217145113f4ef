proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "flat: setting $name is missing" }
    return $::env($name)
}

# DESIGN
set database [setting FLAT_DATABASE]
set netlist [setting FLAT_TOP_NETLIST]
set spef [setting FLAT_TOP_SPEF]
if {![file readable $database]} { error "flat: cannot read $database" }
read_db $database
foreach library [setting FLAT_LIBERTY] { read_liberty $library }
foreach library [setting FLAT_MACRO_LIBERTY] { read_liberty $library }
read_liberty [setting FLAT_TILE_LIBERTY]
set block [ord::get_db_block]
if {$block eq "NULL"} { error "flat: $database holds no design" }

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc [setting FLAT_SDC]
set_propagated_clock [all_clocks]
# Estimates from the placement leave out nets held constant, and scan_en is held in both modes.
unset_case_analysis [get_ports scan_en]

# PARASITICS
# Routed wires are extracted. Before detailed routing, or where extraction refuses the wiring,
# the flow's own wire values give estimates, from the global routes where there are some.
source [setting FLAT_WIRE_VALUES]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
set kind ""
if {$routed} {
    define_process_corner -ext_model_index 0 X
    if {[catch {extract_parasitics -ext_model_file [setting FLAT_EXTRACTION_RULES]} message]} {
        set refusal "extraction refused the wiring ($message)"
    } else {
        write_spef $spef
        set kind "extracted from its wires"
    }
}
if {$kind eq "" && ![catch {estimate_parasitics -global_routing -spef_file $spef}]} {
    set kind "estimated from its global routes"
}
if {$kind eq ""} {
    estimate_parasitics -placement -spef_file $spef
    set kind "estimated from its placement"
}
if {[info exists refusal]} { append kind ", because $refusal" }
puts "flat: parasitics of [setting FLAT_SOURCE] $kind"
set stream [open [setting FLAT_LABEL] w]
puts $stream "[setting FLAT_SOURCE], parasitics $kind"
close $stream

# NETLIST
write_verilog $netlist
