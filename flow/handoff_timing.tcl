# LIBRARIES OF ONE CORNER
# A session holds one corner only. With several loaded, the fast model takes the slow clock-to-output.
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}

# LAYOUT AND SIGN-OFF PARASITICS
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# MODE
read_sdc $::env(HANDOFF_SDC)

# MODEL
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(HANDOFF_CELL) $::env(HANDOFF_LIB)
