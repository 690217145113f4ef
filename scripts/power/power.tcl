set workload $::env(POWER_WORKLOAD)
set corner $::env(POWER_CORNER)
set top_netlist $::env(POWER_TOP_NETLIST)
set top_spef $::env(POWER_TOP_SPEF)
set block_netlist $::env(POWER_BLOCK_NETLIST)
set block_spef $::env(POWER_BLOCK_SPEF)
set activity $::env(POWER_ACTIVITY)
set cell_libraries $::env(POWER_LIBERTY)
set sram_libraries $::env(POWER_SRAM_LIBERTY)
if {[llength $cell_libraries] == 0} { error "power: no cell Liberty for corner $corner" }
if {[llength $sram_libraries] == 0} { error "power: no SRAM Liberty" }
foreach file [list $top_netlist $top_spef $block_netlist $block_spef $activity $::env(POWER_SDC) {*}$cell_libraries {*}$sram_libraries] {
  if {![file readable $file]} { error "power: cannot read $file" }
}
set_thread_count $::env(POWER_THREADS)
puts "POWER CORNER $corner"

# LIBRARIES
foreach library $cell_libraries {
  read_liberty $library
  puts "POWER LIBERTY cells $library"
}
set sram_masters {}
foreach library $sram_libraries {
  read_liberty $library
  puts "POWER LIBERTY sram $library"
  set handle [open $library]
  set text [read $handle]
  close $handle
  foreach {match name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $text] {
    lappend sram_masters $name
  }
}
if {[llength $sram_masters] == 0} { error "power: no cell in the SRAM Liberty" }

# DESIGN
# The block's routed netlist is linked inside the top, so that each of its cells is counted.
read_verilog $block_netlist
read_verilog $top_netlist
link_design -hier $::env(POWER_TOP)

# A master that no Liberty holds is linked as an empty box, which would drop its power unseen.
set masters [dict create]
foreach instance [get_cells -hier -filter "is_hierarchical == false" *] {
  dict incr masters [get_property $instance ref_name]
}
set unlinked {}
dict for {master count} $masters {
  if {[llength [get_lib_cells -quiet */$master]] == 0} { lappend unlinked "$master ($count)" }
}
if {[llength $unlinked] > 0} { error "power: no Liberty cell for [join $unlinked {, }]" }

# CONSTRAINTS
set ::clock_tree_built $::env(POWER_CLOCK_TREE_BUILT)
read_sdc $::env(POWER_SDC)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# PARASITICS
read_spef $top_spef
set blocks [get_cells -filter "ref_name == $::env(POWER_BLOCK)" *]
if {[llength $blocks] == 0} { error "power: no instance of $::env(POWER_BLOCK) in $top_netlist" }
foreach instance $blocks {
  read_spef -path [get_full_name $instance] $block_spef
}
puts "POWER BLOCKS [llength $blocks]"

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) -nets -begin_time $::env(POWER_BEGIN_PS) -end_time $::env(POWER_END_PS) $activity
if {[info exists ::env(POWER_FAULT)] && $::env(POWER_FAULT) ne ""} { source $::env(POWER_FAULT) }
report_activity_annotation

# CLOCK PINS
# The timer gives a pin on a free-running branch its clock's own rate in place of the dump's.
# That is right only where no clock gate stands between the pin and the clock port, so each
# such pin is traced back through buffers and inverters to a port.
proc clock_driver {pin} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] == 0} { return port }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    set master [get_property $cell ref_name]
    if {![regexp {^(BUF|INV|HB)} $master]} { return $master }
    set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  }
  return loop
}

set clock_pins [get_pins -hier -filter "is_clock" *]
set origins [dict create]
set toggles 0.0
set gated_own 0
foreach pin $clock_pins {
  lassign [get_property $pin activity] density duty origin
  dict incr origins $origin
  set toggles [expr {$toggles + $density}]
  if {$origin ne "vcd"} {
    set driver [clock_driver $pin]
    if {$driver ne "port"} {
      incr gated_own
      if {$gated_own <= 10} { puts "POWER GATED CLOCK PIN [get_full_name $pin] behind $driver has $origin activity" }
    }
  }
}
if {[llength $clock_pins] == 0} { error "power: no clock pins" }
puts "POWER CLOCK PINS [llength $clock_pins] [dict get $origins]"
puts "POWER CLOCK DENSITY [format %.6g [expr {$toggles / [llength $clock_pins]}]]"
puts "POWER CLOCK GATED OWN $gated_own"

# POWER
# The Clock group holds every cell whose outputs all drive the clock network (tree buffers and
# clock gates) with the wires it drives. The SRAMs fall into the Macro group, and are listed
# one by one below so that the group can be checked against them.
puts "POWER GROUPS"
report_power -digits 6

set srams {}
foreach master $sram_masters {
  lappend srams {*}[get_cells -quiet -hier -filter "ref_name == $master" *]
}
if {[llength $srams] == 0} { error "power: no instance of [join $sram_masters {, }] in $top_netlist" }
puts "POWER SRAM INSTANCES [llength $srams]"
report_power -instances $srams -digits 6
puts "POWER DONE $workload"
