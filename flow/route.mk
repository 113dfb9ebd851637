# ROUTING
# The technology LEF has no antenna rules, so the repair finds nothing to do at present.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FILL
export PRE_FILLCELL_TCL = $(FLOW_DIR)/fill_pre.tcl
