# ------------------------------------------------------------------------------
# global_route.tcl: global route, congestion and routed timing
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] repair.tcl]
load_stage $::env(LEVEL_DIR)/4_1_cts.odb

# Metal2 and Metal3 are derated hardest, as in the platform's adjustments.
source $::env(PLATFORM_DIR)/fastroute.tcl
foreach {layer adjustment} $::env(GRT_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set reports $::env(LEVEL_DIR)/reports
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -allow_congestion -verbose

# ==============================================================================
# Repair on global-route parasitics
# ==============================================================================

# Routed wires are longer and more resistive than the placement estimate:
# the engine lost about 0.7 ns of setup slack from the tree to here. The
# engine routes again only the nets that repair and legalization touch. At
# the top the incremental router stopped in hold repair on an edge whose
# usage had wrapped below zero (GRT-0228), and in another build ended with
# overflow, so the top repairs on the first route and is routed again whole,
# which takes under a minute there.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
if {$::env(GRT_INCREMENTAL)} {
  global_route -start_incremental
}
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup {*}$::env(REPAIR_TIMING_FLAGS) -setup_margin 0.05 -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION) \
  -max_iterations $::env(GRT_REPAIR_ITERATIONS)
if {[remove_buffer_chains]} {
  repair_timing -setup {*}$::env(REPAIR_TIMING_FLAGS) -setup_margin 0.05 -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION) \
    -max_iterations $::env(GRT_REPAIR_ITERATIONS) -skip_buffering
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
if {$::env(GRT_INCREMENTAL)} {
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion.rpt
} else {
  global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose
}
check_placement -verbose

# Antenna repair on the global route, where the top inserts its diodes ahead
# of detailed routing. Repair after detailed routing stalled the top's
# router for over half an hour in one tile after 63 diodes went in.
if {$::env(GRT_ANTENNA_REPAIR)} {
  keep_isolation_inputs 0
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  keep_isolation_inputs 1
  check_antennas -report_file $reports/5_1_antenna.rpt
}
global_connect
write_db $::env(LEVEL_DIR)/5_1_grt.odb

# ==============================================================================
# Timing on global-route parasitics
# ==============================================================================

estimate_parasitics -global_routing
set report_file $reports/5_1_grt.rpt
set report [open $report_file w]
puts $report "$::env(LEVEL) at global route, parasitics from the global route, corners $::env(CORNERS)"
puts $report ""
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    set tns   [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
    puts $report [format "%-6s %-6s WNS %9.3f ns   TNS %10.3f ns" $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack $tns]
  }
}
puts $report ""
close $report
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format end >> $report_file
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end >> $report_file
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
puts [exec cat $report_file]
