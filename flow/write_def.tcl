read_db $::env(RESULTS_DIR)/$::env(LAYOUT_STAGE).odb
write_def $::env(RESULTS_DIR)/$::env(LAYOUT_STAGE).def
