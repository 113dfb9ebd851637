# The tall derivative runs the low-power level's flow (its SRAM clock gates, spare mix and input buffers) in its own
# outline: two columns of five macros with the logic band between them, the input stream on the north edge, the
# results on the south edge and clock, reset and scan on the west edge.
include $(dir $(lastword $(MAKEFILE_LIST)))../lp/config.mk

# FLOORPLAN
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/tall/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tall/tapcell.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/tall/pins.tcl
export PIN_ORDER_FILE = $(FLOW_DIR)/tall/pin_order.txt
# The halo at the pin edges leaves room for the pin access of the 139 signal pins of each macro; the halo at the
# columns' ends is the released one.
export MACRO_HALO = 2.16 1.08

# INPUT BUFFERS
# The west inputs stand beside the west column, so their buffers go to the band's edge at the pin's height.
export PORT_BUFFERS_CLEAR_MACROS = 1

# SCAN
# Stripes from south to north, one a chain, with both ends of each chain at the west edge beside its ports.
export SCAN_STRIPES = south_north
export SCAN_PORT_X = $(firstword $(LOGIC_BAND_X))

# SPARES
# One cluster a target, two at the north end beside the parser's configuration decode and the dirty and copy control,
# and two at the south end beside the rate search and the output register, all within the band.
export SPARE_TARGETS = parser0 u_ingress.cfg_* parser1 u_ingress.dirty*,u_ingress.copy_* \
	rate0 u_rate_search.* rate1 u_subband_pass.res_data*
export SPARE_BAND_X = $(LOGIC_BAND_X)

# SLEW AFTER THE HOLD REPAIR
# Drivers over 280 ps at the slow corner after global route get a strong buffer. The sign-off limit is 320 ps, and the
# estimates of this stage read about 20% over the extracted slew of the SRAM write buses.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/tall/grt_post.tcl
export SLEW_REPAIR_PS = 280
export SLEW_REPAIR_BUFFER = BUFx6f_ASAP7_75t_L

# SRAM CLOCK GATES
# The gates of a column hang on a few nets high in the tree, and their wires along the column slowed the registers
# below those nets by up to 45 ps at the slow corner in the first layout. Each gate gets a twin of the net's driver.
export SRAM_GATE_BUFFERS = 1
