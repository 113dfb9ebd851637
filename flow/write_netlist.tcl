read_db $::env(RESULTS_DIR)/$::env(LAYOUT_STAGE).odb
write_verilog $::env(RESULTS_DIR)/$::env(LAYOUT_STAGE).v
