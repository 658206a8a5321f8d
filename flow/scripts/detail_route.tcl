# ------------------------------------------------------------------------------
# detail_route.tcl: filler cells and detailed route
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
load_stage $::env(LEVEL_DIR)/5_1_grt.odb

# Fillers without decap go in ahead of routing, where they stay clean.
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect

detailed_route -output_drc $::env(LEVEL_DIR)/reports/5_2_route_drc.rpt -verbose 1
write_db $::env(LEVEL_DIR)/5_2_route.odb
