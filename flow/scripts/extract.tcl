# ------------------------------------------------------------------------------
# extract.tcl: parasitics of a routed stage
# ------------------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes nothing but the SPEF.
read_db $::env(LEVEL_DIR)/$::env(STAGE_IN).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/$::env(STAGE_IN).spef

# The rules are nominal. The slow corner is timed with RC max and the fast
# corner with RC min, which the kit gives as 1.12 and 0.88 times the nominal
# capacitance.
set scale [file join [file dirname [info script]] scale_spef.py]
exec python3 $scale $::env(LEVEL_DIR)/$::env(STAGE_IN).spef $::env(LEVEL_DIR)/$::env(STAGE_IN)_slow.spef 1.12
exec python3 $scale $::env(LEVEL_DIR)/$::env(STAGE_IN).spef $::env(LEVEL_DIR)/$::env(STAGE_IN)_fast.spef 0.88
exec python3 $scale $::env(LEVEL_DIR)/$::env(STAGE_IN).spef $::env(LEVEL_DIR)/$::env(STAGE_IN)_typ.spef 1.0
