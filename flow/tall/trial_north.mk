# A placement trial of the tall level with the ingress registers held to the north end of the core.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/tall/regions.tcl
export NORTH_REGION_DEPTH = 40
