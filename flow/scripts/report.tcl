# ------------------------------------------------------------------------------
# report.tcl: placed timing, area and worst paths
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
load_stage $::env(LEVEL_DIR)/$::env(STAGE_IN).odb
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# area basis
# Utilization is counted as the specification counts it: standard cells and
# SRAMs over the core area.
set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

set report_file $::env(LEVEL_DIR)/reports/$::env(STAGE_IN).rpt
set report [open $report_file w]
puts $report "$::env(LEVEL) at $::env(STAGE_IN), estimated placement parasitics, corners $::env(CORNERS)"
puts $report ""
foreach {label command side} {
  "setup WNS" worst_slack_cmd max   "setup TNS" total_negative_slack_cmd max
  "hold WNS"  worst_slack_cmd min   "hold TNS"  total_negative_slack_cmd min
} {
  puts $report [format "%-26s %12.3f ns" $label [sta::time_sta_ui [sta::$command $side]]]
}
puts $report [format "%-26s %12d"      "standard cells" $cell_count]
puts $report [format "%-26s %12.0f um2" "standard-cell area" $cell_area]
puts $report [format "%-26s %12.0f um2" "macro area" $macro_area]
puts $report [format "%-26s %12.0f um2" "core area" $core_area]
puts $report [format "%-26s %12.1f %%"  "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report ""

# setup by unit
# The worst setup slack and the failing register inputs of each unit show
# where the RTL needs another pipeline stage.
set units {}
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack eq ""} continue
  set unit [lindex [split [get_full_name $pin] /.] 0]
  if {![dict exists $units $unit]} { dict set units $unit {worst 1e9 failing 0 endpoints 0} }
  set row [dict get $units $unit]
  dict set row worst [expr {min([dict get $row worst], $slack)}]
  dict incr row endpoints
  if {$slack < 0} { dict incr row failing }
  dict set units $unit $row
}
puts $report [format "%-24s %10s %10s %10s" unit worst_ns failing endpoints]
foreach unit [lsort [dict keys $units]] {
  set row [dict get $units $unit]
  puts $report [format "%-24s %10.3f %10d %10d" $unit [dict get $row worst] [dict get $row failing] [dict get $row endpoints]]
}
puts $report ""
close $report

# worst paths
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end >> $report_file
foreach clock [all_clocks] {
  report_checks -path_delay max -path_group [get_name $clock] -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report_file
}
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

puts [exec cat $report_file]
