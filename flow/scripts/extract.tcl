# ------------------------------------------------------------------------------
# extract.tcl: parasitics of a routed stage
# ------------------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes nothing but the SPEF.
read_db $::env(LEVEL_DIR)/$::env(STAGE_IN).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/$::env(STAGE_IN).spef
