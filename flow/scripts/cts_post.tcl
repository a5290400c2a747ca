# Timing repair on the built tree

# Read the constraints again with propagated clocks, so that the port budgets count from the
# tree's real arrivals before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# split clock drivers over the fanout limit, then balance the leaf trees
source $::env(FLOW_SCRIPTS)/clock_fanout.tcl
set ::env(CLOCK_LEAF_NETS) $::env(RESULTS_DIR)/clock_leaf_nets.txt
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# repair and legalize
repair_timing_helper
detailed_placement
check_placement -verbose

# report the tree at the slow corner
source $::env(FLOW_SCRIPTS)/clock_report.tcl
