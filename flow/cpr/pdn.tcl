# CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# MESH
# M5 straps repeat at a quarter of the column pitch, so that every channel between tiles gets a pair for its rows.
source $::env(CPR_FLOW_DIR)/geometry.tcl
set strap_pitch [expr {$column_pitch / 4}]
set strap_offset [expr {fmod($edge + $tile_width + $column_channel / 2 - 0.096, $strap_pitch)}]
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
# M8 and M9 carry nothing but supply, so their straps stand twice as dense as the bumps need: at
# 21.6 um the north strip dropped 3.6% on VSS against the top's 2.2%.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Default via arrays here break the V6 and V8 spacing rules, so the cuts get an explicit pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
# The tiles bring their own grid up to M6 pins, and the M7 straps above join it.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells cpr_tile
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMS
# The SRAMs have supply pins on M4 only, so M5 straps cross each one.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram7_128x64} -halo {0.2 0.5 0.2 0.5}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
