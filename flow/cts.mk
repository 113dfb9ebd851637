# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
# The tree is built of LVT buffers, like the flops.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# REPAIR AFTER THE TREE
# Timing is repaired in POST_CTS_TCL, once the port budgets follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1

# Hold at the fast corner reads about 3 ps worse on the extracted layout than on the estimates
# that the repair sees, so the repair aims 10 ps past it.
export HOLD_SLACK_MARGIN = 10
