# Flat timing counts the input port budget from the mean clock arrival over both levels, and reads
# hold into the upper row's input registers about 21 ps worse than this level's constraints do.
# Repair gives those registers' clock pins that much more hold uncertainty, so that the margin for
# every other end can stay small.
set extra_hold_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^column\\?\[\d+\\?\]\.input_row\\?\[1\\?\]\.row_word} [$inst getName]]} continue
  lappend extra_hold_pins "[$inst getName]/CLK"
}
if {[llength $extra_hold_pins] == 0} { error "hold targets: no input registers of the upper row" }
set_clock_uncertainty -hold [expr {8.0 + $::env(CPR_UPPER_INPUT_HOLD)}] [get_pins $extra_hold_pins]
puts "hold targets: [llength $extra_hold_pins] upper-row input registers get $::env(CPR_UPPER_INPUT_HOLD) ps more hold uncertainty"
