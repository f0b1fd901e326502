# PORT BUDGETS BEHIND THE TREE
# The port delays count from the mean clock arrival, which exists only now,
# and the test clock mux gets its two generated clocks.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
