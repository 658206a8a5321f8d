# ------------------------------------------------------------------------------
# handoff_netlist.tcl: final netlist with supply pins
# ------------------------------------------------------------------------------

read_db $::env(LEVEL_DIR)/6_final.odb

# Fill cells hold no devices, and the final stage leaves them out too.
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $::env(HANDOFF_NETLIST)
