read_db $::env(TOP_DB)
extract_parasitics -ext_model_file $::env(TOP_PLATFORM)/rcx_patterns.rules
write_spef $::env(TOP_SPEF)
