# ------------------------------------------------------------------------------
# global_place.tcl: timing-driven global placement
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
load_stage $::env(LEVEL_DIR)/2_3_pdn.odb

# cells kept out of repair, as in place.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

global_placement -density $::env(PLACE_DENSITY) -timing_driven -skip_io
write_db $::env(LEVEL_DIR)/3_1_place_gp.odb
