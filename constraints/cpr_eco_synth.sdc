# ECO SYNTHESIS
# Only the cones of the changed registers are taken from this synthesis into the routed top, where
# they meet the wires and the clock of a finished layout that synthesis does not see. The cones
# of the status counts came out as slow ripple chains at the real period (the counts missed by
# 140 ps once routed), so their synthesis aims 250 ps short of it.
set_clock_uncertainty -setup 250 [get_clocks clk]
