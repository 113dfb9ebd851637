# GDS
# The kit ships no layout for the SRAM, so it stays a black box in the GDS.
export GDS_ALLOW_EMPTY = fakeram_256x64

# FINAL REPORT
# The drop analysis of the final report needs the M8 and M9 resistance.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl
