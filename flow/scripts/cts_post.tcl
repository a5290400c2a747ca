# Timing repair on the built tree

# Read the constraints again with propagated clocks, so that the port budgets count from the
# tree's real arrivals before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# repair and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
