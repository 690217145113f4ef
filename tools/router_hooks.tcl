# ROUTER'S OWN OPTIONS
# The layout's scripts reach the router's own options through these procedures, so that another
# router needs only this file replaced.

# Detailed routing in which the given nets, which keep their wires, are routed first and give way
# last.
proc route_keeping {nets args} {
  detailed_route -first_nets $nets {*}$args
}
