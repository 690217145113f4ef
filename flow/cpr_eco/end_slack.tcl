source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# SETUP SLACK OF THE CHANGED ENDS
# Read from the start layout with its extracted wires, so that the ends with the least slack get
# the nearest spares.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
foreach corner {slow fast} { read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef }

set ends [open $::env(ECO_ENDS)]
set out [open $::env(ECO_SLACK) w]
foreach line [split [read $ends] \n] {
  if {$line eq ""} continue
  lassign [split $line /] name pin
  set path [lindex [find_timing_paths -to [get_pins "$name/$pin"] -path_delay max] 0]
  puts $out "$name/$pin [format %.1f [get_property $path slack]]"
}
close $ends
close $out
