# Timing repair after the clock tree

# Take the port budgets from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)

# Repair setup and hold against the propagated clocks, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
