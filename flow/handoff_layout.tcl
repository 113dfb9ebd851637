read_db $::env(RESULTS_DIR)/$::env(LAYOUT_STAGE).odb

# ABSTRACT
# Every layer in use is blocked over the whole die, so the chip routes nothing across the block.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# PARASITICS
# The kit's extraction rules hold a single process corner, so each corner gets the same extraction.
source $::env(LAYER_PARASITICS_FILE)
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach spef $::env(HANDOFF_SPEF) {
  write_spef $spef
}
