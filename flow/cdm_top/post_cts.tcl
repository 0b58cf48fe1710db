# Port budgets count from the tree's mean arrival, which exists only now. The
# loads that the constraints set again are timed only after a new estimate.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
