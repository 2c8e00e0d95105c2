# Clock tree from the clk pin, with the register files hung on its leaves afterwards
export PRE_CTS_TCL = $(COMMON_DIR)/clock_pre.tcl
export POST_CTS_TCL = $(COMMON_DIR)/clock_post.tcl
# LVT clock buffers: the RVT tree of run 015 gave 391 ps of mean insertion at SS
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 40
export MIN_CLK_ROUTING_LAYER = M4

# Timing repair after the tree, by the post-tree hook once the port budgets follow the tree
# The hook reads the level's constraints again; the flow has dropped SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10
