# Clock tree settings

# The trunk script builds the root buffers and the trunk down the west alley, and hands the tree
# builder only the leaf nets, with its own flags in CTS_ARGS.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_trunk.tcl

# The kit's fanout limit of 8 binds on clock nets too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 300
export HOLD_SLACK_MARGIN = 0.05

# SRAM clock lead over the latest register (ns, slow corner). The lead buys only hold at the SRAM
# inputs, because the SRAM paths have setup to spare (1.0 to 1.8 ns on reads at a 0.3 ns lead,
# 3.0 ns or more on writes), and the repair stage adds that hold with delay cells. At 0.1 ns the
# SRAMs stay inside the registers' own spread.
export CLOCK_MACRO_LEAD = 0.1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export FLOW_SDC_FILE = $(FLOW_ROOT)/flow/sdc/flow.sdc
