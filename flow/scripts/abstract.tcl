# ------------------------------------------------------------------------------
# abstract.tcl: engine LEF abstract for the top
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
load_stage $::env(LEVEL_DIR)/$::env(STAGE_IN).odb

write_abstract_lef -bloat_occupied_layers $::env(ENGINE_LEF)
