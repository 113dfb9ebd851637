# TAPS AND END CAPS
# Taps and end caps only. The released step also keeps the gaps between facing macros free of cells, which here would
# block the whole band between the columns.
lassign $::env(MACRO_HALO) halo_x halo_y
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y
