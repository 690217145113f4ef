# Setup is repaired once after placement, so that the placed slack shows what remains for the
# tree and the RTL rather than what plain buffering mends.
estimate_parasitics -placement
repair_timing_helper -setup
