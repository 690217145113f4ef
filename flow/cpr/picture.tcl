read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# The supply mesh and its pins cover everything, so the picture leaves them out.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach bterm [$net getBTerms] { foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin } }
  }
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
save_image -resolution $resolution $::env(PICTURE_FILE)
