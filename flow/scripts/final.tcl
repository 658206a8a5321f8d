# ------------------------------------------------------------------------------
# final.tcl: final database, netlist and DEF
# ------------------------------------------------------------------------------

read_db $::env(LEVEL_DIR)/5_3_eco.odb
write_db $::env(LEVEL_DIR)/6_final.odb
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $::env(LEVEL_DIR)/6_final.v
write_def $::env(LEVEL_DIR)/6_final.def
