# The low-power level runs the compact level's flow and fixed floorplan. Only its SRAM clocks differ: each
# macro's clock gate stands where the compact level puts the macro's clock buffer.
include $(dir $(lastword $(MAKEFILE_LIST)))../compact/config.mk

export PRE_CTS_TCL = $(FLOW_DIR)/lp/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/lp/cts_post.tcl
