# Parasitics of the routed top for the ECO, in a session of its own because
# extraction leaves the database unfit for the ECO's detailed route
source [file join [file dirname [info script]] load.tcl]
# The Liberty views set the units that set_layer_rc needs (ORD-0013).
read_timing_views
read_db $::env(TOP_IN)
set_top_rc
extract_parasitics -ext_model_file $::env(TOP_PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TOP_OUT)
