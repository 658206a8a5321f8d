# ------------------------------------------------------------------------------
# eco.tcl: timing repair on the routed database
# ------------------------------------------------------------------------------

# The stage loads without the placement estimate that load_stage makes once
# the tree is built: with it in place, the extracted parasitics left the
# estimator inconsistent in repair (EST-0104).
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(LEVEL_DIR)/5_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}

set block   [ord::get_db_block]
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports

# Parasitics of the routed wires come from the extraction stage.
read_spef $::env(LEVEL_DIR)/5_2_route.spef

proc slack_line {label} {
  set line $label
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
      append line [format "  %s %s %7.3f" $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack]
    }
  }
  return $line
}
set before [slack_line "before ECO:"]
puts $before

# ==============================================================================
# Repair
# ==============================================================================

# Cells and their places are recorded, so that only the nets of new, resized
# or moved cells lose their wires.
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION) \
  -skip_pin_swap -max_iterations 200
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
detailed_placement

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $places $name] && [dict get $places $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1
check_antennas -report_file $reports/5_3_eco_antenna.rpt
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose
write_db $::env(LEVEL_DIR)/5_3_eco.odb

# ==============================================================================
# Timing after the ECO
# ==============================================================================

# The database is written, so extraction may now drop the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/5_3_eco.spef
read_spef $::env(LEVEL_DIR)/5_3_eco.spef
set after [slack_line "after ECO: "]
set summary [open $reports/5_3_eco.rpt w]
puts $summary "$::env(LEVEL) ECO on the routed database, parasitics extracted by OpenRCX"
puts $summary $before
puts $summary $after
puts $summary "nets routed again: [dict size $touched]"
close $summary
puts [exec cat $reports/5_3_eco.rpt]
