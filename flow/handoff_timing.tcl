# LIBRARIES OF ONE CORNER
# A session holds one corner only. With several loaded, the fast model takes the slow clock-to-output.
set kit_corner [dict get {slow WC typical TC fast BC} $::env(HANDOFF_CORNER)]
foreach library [concat $::env(${kit_corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}

read_db $::env(RESULTS_DIR)/$::env(LAYOUT_STAGE).odb
read_spef $::env(HANDOFF_SPEF)

# MODE
# The port budgets follow the built tree.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# MODEL
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(DESIGN_NAME) $::env(HANDOFF_LIB)
