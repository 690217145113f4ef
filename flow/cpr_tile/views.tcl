# One corner a session: with several loaded, every view would get the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
set stage $::env(TILE_VIEWS_STAGE)
set corner $::env(TILE_VIEWS_CORNER)
set out $::env(TILE_VIEWS_DIR)

foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

if {[string index $stage 0] >= 4} { set ::clock_tree_built 1 }
read_sdc $::env(LEVEL_SDC)
if {[string index $stage 0] >= 4} { set_propagated_clock [all_clocks] }
if {[string index $stage 0] >= 5} {
    read_spef $::env(TILE_VIEWS_SPEF)
} else {
    estimate_parasitics -placement
}

# The model keeps the scan arcs, so that the top can time shift through the tile too.
unset_case_analysis [get_ports scan_en]

write_timing_model -library_name cpr_tile_$corner $out/cpr_tile_$corner.lib
if {$corner eq "ss"} { write_abstract_lef -bloat_occupied_layers $out/cpr_tile.lef }
