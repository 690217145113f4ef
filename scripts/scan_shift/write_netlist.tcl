set database $::env(SCAN_DATABASE)
set netlist $::env(SCAN_NETLIST)
if {$database eq "" || ![file readable $database]} { error "scan shift: no database to read ($database)" }

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { error "scan shift: $database holds no design" }

# Fill, decap and taps carry no signal.
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $netlist
puts "scan shift: [$block getName] from $database written to $netlist"
