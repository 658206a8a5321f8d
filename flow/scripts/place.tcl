# ------------------------------------------------------------------------------
# place.tcl: repair and detailed placement
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
load_stage $::env(LEVEL_DIR)/3_2_scan_chains.odb

# The kit's clock gates and its weak-hold and double-drive cells are kept out
# of repair, as the platform keeps them out of synthesis.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ==============================================================================
# Electrical repair
# ==============================================================================

# Every switching port gets a buffer of its own, so the outside drive and
# load meet one cell beside the pin.
buffer_ports

# buffer_ports leaves out inputs under case analysis, as scan_mode is in the
# flow's functional constraints, so such a test control gets its buffer here.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach name {scan_en scan_mode} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set box   [$bterm getBBox]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell sg13g2_buf_1 -buffer_name input_$name \
    -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
write_db $::env(LEVEL_DIR)/3_2_place_repair.odb

# ==============================================================================
# Timing repair
# ==============================================================================

# The iteration bound stops a run whose RTL misses the period by far, where
# repair cannot converge; such a run is judged by its report.
estimate_parasitics -placement
repair_timing -setup {*}$::env(REPAIR_TIMING_FLAGS) -setup_margin 0.05 -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION) \
  -max_iterations $::env(REPAIR_ITERATIONS)
detailed_placement
check_placement -verbose

# Cells added by repair join the supply nets.
global_connect

# Every placed cell reaches the grid.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
    check_power_grid -net [$net getName]
  }
}

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
write_db $::env(LEVEL_DIR)/3_3_place.odb
