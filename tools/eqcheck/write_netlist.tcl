read_db $::env(EQ_ODB)

# Taps, fillers and decaps have supply pins only, so they are left out.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { lappend physical [$master getName] }
    }
}
puts "netlist: [llength $physical] cells without signal pins left out"

write_verilog -remove_cells $physical $::env(EQ_NETLIST)
