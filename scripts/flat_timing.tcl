# ------------------------------------------------------------------------------
# flat_timing.tcl: flat top timing, one mode and corner
# ------------------------------------------------------------------------------

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir
set report [open $out_dir/report.txt w]
set faults {}

proc fault {reason detail} {
  lappend ::faults $reason
  puts $::report "FAULT $reason: $detail"
  puts "flat_timing: $reason: $detail"
}

# The figures on the first line and the faults on the second, which the
# calling script joins with its own findings into the verdict. A session
# that stops on an error writes no result.
proc write_result {figures} {
  set result [open $::out_dir/result w]
  puts $result [format "%-12s %-16s %s" $::mode $::corner $figures]
  puts $result [lsort -unique $::faults]
  close $result
  close $::report
}

# Report text of the commands in body, run in the caller's scope
proc capture {body} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} message]
  set text [sta::redirect_string_end]
  if {$code} { error $message }
  return $text
}

# inputs
foreach file [concat $::env(FLAT_LIBERTY) $::env(ENGINE_NETLIST) $::env(TOP_NETLIST) \
    $::env(ENGINE_SPEF) $::env(TOP_SPEF) $::env(FLAT_SDC)] {
  if {![file readable $file]} { fault missing $file }
}
if {[llength $faults]} {
  write_result ""
  exit
}

# ==============================================================================
# Design and parasitics
# ==============================================================================

foreach library $::env(FLAT_LIBERTY) { read_liberty $library }
read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design azp_top

set engines {}
foreach instance [get_cells -hierarchical -filter "ref_name == azp_engine" *] {
  if {![get_property $instance is_hierarchical]} {
    error "[get_full_name $instance] is a black box: module azp_engine is not in $::env(ENGINE_NETLIST)"
  }
  lappend engines [get_full_name $instance]
}
if {![llength $engines]} { error "no instance of azp_engine in $::env(TOP_NETLIST)" }
puts $report "engine instances: $engines"

# The top's file covers its own nets up to the engine pins, and each engine
# copy gets the engine's file below its own instance.
read_spef $::env(TOP_SPEF)
foreach engine $engines { read_spef -path $engine $::env(ENGINE_SPEF) }

# ==============================================================================
# Constraints
# ==============================================================================

set ::clock_tree_built 1
set port_sdc [lsearch -all -inline -glob $::env(FLAT_SDC) *.ports.sdc]
foreach file $::env(FLAT_SDC) {
  if {$file ni $port_sdc} { read_sdc $file }
}
set_propagated_clock [all_clocks]

# The port delays of the top count from the mean clock arrival at its own
# registers, which the top's sign-off session measures with each engine as a
# macro. Flat, the four engines' registers would outnumber the top's ten to
# one and move that reference to the engines' mean. So the clock is held off
# the cells that take it inside each engine while the port constraints are
# read, and released afterwards. Case analysis is used because OpenSTA
# leaves the engine registers unclocked after set_disable_timing is undone.
set engine_clocks {}
foreach engine $engines {
  foreach pin [get_pins -of_objects [get_nets $engine/clk]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend engine_clocks $pin
    }
  }
}
set_case_analysis 0 $engine_clocks
foreach file $port_sdc { read_sdc $file }
unset_case_analysis $engine_clocks
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts $report "port reference $key"
}

# ==============================================================================
# Parasitic annotation
# ==============================================================================

set annotation [capture { report_parasitic_annotation -report_unannotated }]
puts $report $annotation
if {![regexp {Found \d+ unannotated drivers} $annotation]} { error "no parasitic annotation summary" }

# Drivers listed as unannotated or partially annotated count, unless they
# have no loads, such as a dummy load of the clock tree, with no wire to
# extract.
set missing 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq "NULL" || ![llength $net]} continue
  if {[llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]]} { incr missing }
}
if {$missing} { fault parasitics "$missing loaded drivers without parasitics" }

# ==============================================================================
# Slack
# ==============================================================================

proc ns {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

set setup_wns [ns [sta::worst_slack_cmd max]]
set setup_tns [ns [sta::total_negative_slack_cmd max]]
set hold_wns  [ns [sta::worst_slack_cmd min]]
set hold_tns  [ns [sta::total_negative_slack_cmd min]]
if {$setup_wns < 0} { fault setup "worst setup slack $setup_wns ns" }
if {$hold_wns < 0}  { fault hold "worst hold slack $hold_wns ns" }

# engine boundary
# The clock and the test controls are left out, as they are the tree or held
# by case analysis.
set inward  {}
set outward {}
foreach engine $engines {
  foreach pin [get_pins $engine/*] {
    if {[get_property $pin lib_pin_name] in {clk scan_en scan_mode}} continue
    if {[get_property $pin direction] eq "input"} { lappend inward $pin } else { lappend outward $pin }
  }
}

proc boundary_slack {pins side} {
  set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return none }
  format %.3f [get_property [lindex $paths 0] slack]
}

set into_setup  [boundary_slack $inward max]
set into_hold   [boundary_slack $inward min]
set outof_setup [boundary_slack $outward max]
set outof_hold  [boundary_slack $outward min]

# ==============================================================================
# Electrical and constrained
# ==============================================================================

set slew [sta::max_slew_violation_count]
set cap  [sta::max_capacitance_violation_count]

# OpenSTA lists an endpoint that only a set_max_delay from an unclocked input
# reaches, although that bound is timed, so an endpoint counts as
# constrained when a path with a required time ends there.
set unconstrained 0
foreach line [split [capture { check_setup -verbose -unconstrained_endpoints }] \n] {
  if {![regexp {^  (\S+)$} $line -> name]} continue
  set endpoint [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
  if {[llength [find_timing_paths -to $endpoint -path_delay max -group_path_count 1]]} {
    puts $report "endpoint bounded by set_max_delay only: $name"
  } else {
    puts $report "unconstrained endpoint: $name"
    incr unconstrained
  }
}
if {$unconstrained} { fault unconstrained "$unconstrained unconstrained endpoints" }

# ==============================================================================
# Reports
# ==============================================================================

set figures [format "setup %8s %9s  hold %8s %9s  into engines %8s %8s  out of engines %8s %8s  slew %4d  cap %4d  unconstrained %4d" \
  $setup_wns $setup_tns $hold_wns $hold_tns $into_setup $into_hold $outof_setup $outof_hold $slew $cap $unconstrained]
puts $report "\nmode $mode, corner $corner"
puts $report "$figures\n"

puts $report [capture { check_setup -verbose }]
puts $report [capture {
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
}]

puts $report "Into the engines\n"
puts $report [capture {
  report_checks -through $inward -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap} -digits 3
  report_checks -through $inward -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {slew cap} -digits 3
}]

puts $report "Out of the engines\n"
puts $report [capture {
  report_checks -through $outward -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap} -digits 3
  report_checks -through $outward -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {slew cap} -digits 3
}]

puts $report [capture { report_check_types -max_slew -max_capacitance -violators }]

write_result $figures
