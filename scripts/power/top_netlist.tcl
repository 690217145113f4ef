set database $::env(POWER_DATABASE)
set netlist $::env(POWER_NETLIST)
set spef $::env(POWER_SPEF)
if {![file readable $database]} { error "power: no database to read ($database)" }

# DESIGN
foreach library $::env(POWER_LIBERTY) { read_liberty $library }
read_liberty $::env(POWER_BLOCK_LIBERTY)
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { error "power: $database holds no design" }

# NETLIST
# Fill, decap and taps carry no signal.
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $netlist

# PARASITICS
# A routed database is extracted as the final report does. An earlier one is estimated with
# the wire values that the layout used, from its global routes where it has them.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(POWER_RC_RULES)
  write_spef $spef
  puts "power: parasitics of [$block getName] extracted from the routed wires"
} else {
  source flow/cpr/parasitics.tcl
  set_wire_rc -clock -layer M5    ;# as the clock tree stage sets it
  if {[catch {estimate_parasitics -global_routing -spef_file $spef}]} {
    estimate_parasitics -placement -spef_file $spef
    puts "power: parasitics of [$block getName] estimated from the placement"
  } else {
    puts "power: parasitics of [$block getName] estimated from the global routes"
  }
}
if {![file exists $spef]} { error "power: no parasitics written to $spef" }
puts "power: [$block getName] from $database written to $netlist"
