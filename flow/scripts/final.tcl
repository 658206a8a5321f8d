# ------------------------------------------------------------------------------
# final.tcl: final database, netlist and DEF
# ------------------------------------------------------------------------------

read_db $::env(LEVEL_DIR)/$::env(FINAL_IN).odb

source [file join [file dirname [info script]] bus_names.tcl]
rename_bus_buffers
write_db $::env(LEVEL_DIR)/6_final.odb
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $::env(LEVEL_DIR)/6_final.v
write_def $::env(LEVEL_DIR)/6_final.def
