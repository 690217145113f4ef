# PORT BUDGETS ON THE BUILT TREE
# The constraints are read again now that the tree exists, so that port delays
# count from the registers' mean clock arrival; repair follows.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
