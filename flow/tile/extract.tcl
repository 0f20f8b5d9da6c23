read_db $::env(TILE_DB)
extract_parasitics -ext_model_file $::env(TILE_PLATFORM)/rcx_patterns.rules
write_spef $::env(TILE_SPEF)
