# ------------------------------------------------------------------------------
# scan.tcl: scan flops in place of plain flops
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
load_stage $::env(LEVEL_DIR)/$::env(STAGE_IN).odb

# Flops become scan flops before placement, so placement and its timing see
# them. On this kit scan_replace must run before the power grid is built.
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing no_mix
report_dft_config
scan_replace

set plain 0
set scan  0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} { incr scan }
  if {[string match sg13g2_df* $name]}  { incr plain }
}
puts "Scan flops $scan, plain flops left $plain"
if {$plain > 0} {
  error "$plain flops were not replaced by scan flops"
}

write_db $::env(LEVEL_DIR)/2_2_scan.odb
