# Deliberate test bug: deletes every second standard cell of the loaded database, for the utilization check to catch.
set removed 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[incr index] % 2} continue
    odb::dbInst_destroy $inst
    incr removed
}
puts "half_the_cells: $removed cells removed"
