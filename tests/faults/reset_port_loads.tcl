# Deliberate test bug: hangs the loads of the core reset's port buffer on rst_n itself, for the repair stage's reset group to mend.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_routed.odb 5_route.sdc
set block [ord::get_db_block]
set port_net [[$block findBTerm rst_n] getNet]

# LOADS ONTO THE PORT
# The emptied buffer goes too, as when placement repair leaves the port unbuffered.
set moved {}
foreach driven [$port_net getITerms] {
  if {![$driven isInputSignal]} continue
  set buffer [$driven getInst]
  foreach output [$buffer getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm getInst] eq $buffer} continue
      $iterm disconnect
      $iterm connect $port_net
      lappend moved [[$iterm getInst] getName]
    }
    odb::dbNet_destroy [$output getNet]
  }
  odb::dbInst_destroy $buffer
}
puts "reset_port_loads: [llength $moved] loads moved onto rst_n"
if {![llength $moved]} { error "reset_port_loads: rst_n has no port buffer with loads" }

# REPAIR GROUP
# The group is taken from the stage's own script, so that the case runs the committed lines.
set channel [open $::env(CPR_FLOW_DIR)/eco.tcl]
set stage [read $channel]
close $channel
if {![regexp {\nset reset_flops .*?\nputs "eco: [^\n]*\n} $stage group]} {
  error "reset_port_loads: no reset group in eco.tcl"
}
eval $group

# RESULT
# The router adds a number to the names that the group asks for.
set on_port [$port_net getITerms]
if {[llength $on_port] != 1} { error "reset_port_loads: rst_n reaches [llength $on_port] pins" }
set buffer [[lindex $on_port 0] getInst]
set buffered NULL
foreach iterm [$buffer getITerms] {
  if {[$iterm isOutputSignal]} { set buffered [$iterm getNet] }
}
if {![string match rst_n_buffer* [$buffer getName]] || $buffered eq "NULL" || ![string match rst_n_buffered* [$buffered getName]]} {
  error "reset_port_loads: rst_n drives [$buffer getName], not the group's buffer"
}
set flops {}
set pins {}
foreach iterm [$buffered getITerms] {
  if {[$iterm getInst] eq $buffer} continue
  lappend flops [[$iterm getInst] getName]
  lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
puts "reset_port_loads: rst_n drives [$buffer getName] ([[$buffer getMaster] getName]) alone"
puts "reset_port_loads: [$buffered getName] reaches [join [lsort $pins] {, }]"
if {[lsort $flops] ne [lsort $moved]} { error "reset_port_loads: the moved flops do not read [$buffered getName] alone" }
