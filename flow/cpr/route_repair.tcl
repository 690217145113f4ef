# ROUTER VIOLATIONS
# The router ends on its own rule and has left a few hundred violations where the row channel is
# most crowded (run grade-1400). A further call on the routed design goes on from there and has
# cleared them, so the stage calls it again while violations are left, at most three times.
proc route_violations {report} {
  if {![file exists $report]} { return 0 }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

set report $::env(REPORTS_DIR)/5_route_drc.rpt
for {set call 2} {$call <= 4 && [route_violations $report] > 0} {incr call} {
  puts "route: [route_violations $report] router violations, call $call"
  detailed_route {*}$::all_args
}
puts "route: [route_violations $report] router violations left"
