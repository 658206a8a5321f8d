# ------------------------------------------------------------------------------
# final.tcl: final database, netlist and DEF
# ------------------------------------------------------------------------------

read_db $::env(LEVEL_DIR)/$::env(FINAL_IN).odb

# Buffers that repair names after a bus port (input_param_word[54]5568) carry
# unescaped brackets, which a SPEF reader cannot map back to the netlist, so
# their nets were read without parasitics. They get underscores instead.
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {(^|[^\\])\[} $name]} {
    $inst rename [string map {[ _ ] _} $name]
  }
}
write_db $::env(LEVEL_DIR)/6_final.odb
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $::env(LEVEL_DIR)/6_final.v
write_def $::env(LEVEL_DIR)/6_final.def
