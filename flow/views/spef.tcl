# Parasitics of the final database

# The kit's extraction rules hold a single RC corner, so one SPEF serves the
# SS, TT and FF views alike, as it does in the flow's own timing.
read_db $::env(VIEWS_DB)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEWS_SPEF)
