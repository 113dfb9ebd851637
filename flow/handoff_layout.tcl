read_db $::env(HANDOFF_ODB)

# ABSTRACT
# Every layer in use is blocked over the whole die, so the chip routes nothing across the block.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
