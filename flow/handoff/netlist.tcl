set database $::env(HANDOFF_DATABASE)
if {![file readable $database]} { error "handoff: cannot read $database" }
read_db $database
if {[ord::get_db_block] eq "NULL"} { error "handoff: $database holds no design" }

# Fill, decap and taps carry no signal, so neither netlist holds them.
set physical {FILLER* DECAP* TAPCELL*}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_SUPPLY_NETLIST)
