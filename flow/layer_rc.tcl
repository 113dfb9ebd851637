source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, while the tree is routed on M4 to M7, so it is
# estimated as M5 (19 ohm/um) to keep the builder from sizing for a wire it will not get.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the power grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
