# Clock tree settings

# The trunk script builds the root buffers and the trunk down the west alley, and hands the tree
# builder only the leaf nets, with its own flags in CTS_ARGS.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_trunk.tcl

# The kit's fanout limit of 8 binds on clock nets too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 300
export HOLD_SLACK_MARGIN = 0.05
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export FLOW_SDC_FILE = $(FLOW_ROOT)/flow/sdc/flow.sdc
