# Inside the flow's own run the LEFs are those of the design's configuration.
if {[info exists ::env(EXTRACT_LEFS)]} {
    set lefs $::env(EXTRACT_LEFS)
} else {
    set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
}
foreach lef $lefs { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance, and the platform's set_layer_rc values
# (in kilohms) reach only the estimates, so they are set on the layers for the extraction.
set tech [ord::get_db_tech]
set cuts 0
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $stream] "\n"] {
    if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} continue
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "extract: no cut layer $name in the technology" }
    $layer setResistance [expr {$kilohms * 1000.0}]
    incr cuts
}
close $stream
if {$cuts == 0} { error "extract: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl" }

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: [llength [[ord::get_db_block] getNets]] nets, $cuts cut layers with resistance"
