read_db $::env(RESULTS_DIR)/$::env(LAYOUT_STAGE).odb

set output $::env(RESULTS_DIR)/$::env(LAYOUT_STAGE).def
if { [info exists ::env(LAYOUT_DEF)] } {
  set output $::env(LAYOUT_DEF)
}
write_def $output
