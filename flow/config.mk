export FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# DESIGN
export DESIGN_NAME = elmvale_csi
export DESIGN_NICKNAME = elmvale_csi
export PLATFORM = asap7
export ASAP7_USE_VT = LVT SLVT
# The platform's default corner is the fast one.
export CORNER = WC
export SDC_FILE = $(FLOW_SDC)

# SRAM VIEWS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# CORNERS
# The SRAM has a single typical view, which both corners read. The RVT buffers are read only
# because the constraints name one as the driver of the inputs.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
	$(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
	$(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# FLOORPLAN
# The die, core, macro places and logic band come from floorplan.py, which sizes the core for
# the utilization below from the synthesized netlist.
export TARGET_UTILIZATION = 0.46
export TARGET_ASPECT = 2.5
export CORE_MARGIN_UM = 2.16
export MACRO_CHANNEL = 14
export MACRO_HALO = 1.08 1.08
export TAP_DISTANCE = 25
include $(WORK_HOME)/floorplan.mk

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export PIN_ORDER_FILE = $(FLOW_DIR)/pin_order.txt
export PIN_LAYERS = M4 M5
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# SCAN AND SPARES
export SCAN_CHAINS = 8
export SCAN_EXCLUDE = u_reset_sync.sync_*
export SPARE_PARSER = u_ingress.*
export SPARE_RATE = u_rate_search.*
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/spares.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/port_buffers.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# LATER STAGES
# Each stage after placement keeps its settings in a file of its own, so that a change there
# restarts the flow from that stage.
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/finish.mk
