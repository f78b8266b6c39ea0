read_db $::env(VIEWS_DB)

# Every layer that the block uses is blocked over the whole die, and the pins
# stay open. The supply straps on met5 are the power pins.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
