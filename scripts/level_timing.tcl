# ------------------------------------------------------------------------------
# level_timing.tcl: one level's slack at one corner and mode
# ------------------------------------------------------------------------------

set report [open $::env(LEVEL_OUT)/report.txt w]

foreach file [concat $::env(LEVEL_LIBERTY) $::env(LEVEL_NETLIST) $::env(LEVEL_SPEF) $::env(LEVEL_SDC)] {
  if {![file readable $file]} { error "level_timing: missing $file" }
}
foreach library $::env(LEVEL_LIBERTY) { read_liberty $library }
read_verilog $::env(LEVEL_NETLIST)
link_design $::env(LEVEL)
read_spef $::env(LEVEL_SPEF)

# The port budgets count from the mean clock arrival, so they are read once
# the clock is propagated.
set ::clock_tree_built 1
set port_sdc [lsearch -all -inline -glob $::env(LEVEL_SDC) *.ports.sdc]
foreach file $::env(LEVEL_SDC) {
  if {$file ni $port_sdc} { read_sdc $file }
}
set_propagated_clock [all_clocks]
foreach file $port_sdc { read_sdc $file }

set annotation [sta::redirect_string_begin; report_parasitic_annotation; sta::redirect_string_end]
puts $report $annotation

proc ns {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}
set result [open $::env(LEVEL_OUT)/result w]
puts $result [format "setup %8s  hold %8s" [ns [sta::worst_slack_cmd max]] [ns [sta::worst_slack_cmd min]]]
close $result

sta::redirect_string_begin
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
puts $report [sta::redirect_string_end]
close $report
