# The compact derivative runs the released flow in its own outline, with the settings below in place of the
# released ones.
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# SPARES
# More inverters and AOI22 gates beside the parser, which B2 ran short of, and one buffer of x2 drive in every
# cluster for a net that must cross the band.
export SPARE_GATES_PARSER = NAND2x1 6 NOR2x1 6 INVx1 8 AOI21x1 3 AOI22x1 4 BUFx2 1
export SPARE_GATES_RATE = NAND2x1 6 NOR2x1 6 INVx1 5 AOI21x1 3 AOI22x1 2 BUFx2 1

# INPUT BUFFERS
# Each input's buffer goes to its pin after the released port buffering, so that the wire ahead of it is short and
# the block's timing models, which lump that wire into the pin, read the inputs' hold as the layout has it.
export POST_RESIZE_TCL = $(FLOW_DIR)/compact/port_buffers.tcl
