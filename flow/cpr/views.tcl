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
if {$corner eq "ss"} { write_abstract_lef -bloat_occupied_layers $out/cpr.lef }
