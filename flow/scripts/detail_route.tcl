# ------------------------------------------------------------------------------
# detail_route.tcl: detailed route, antenna repair and filler cells
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
load_stage $::env(LEVEL_DIR)/5_1_grt.odb

set reports $::env(LEVEL_DIR)/reports
set route_args [list -output_drc $reports/5_2_route_drc.rpt -verbose 1]

detailed_route {*}$route_args

# Antenna repair inserts diodes beside the gates of long nets and routes the
# changed nets again. The loop ends when the check finds no net over the
# ratio, or after DRT_ANTENNA_ROUNDS rounds; a net left over is reported.
set rounds 0
while {[check_antennas -report_file $reports/5_2_antenna_round$rounds.rpt] > 0 && $rounds < $::env(DRT_ANTENNA_ROUNDS)} {
  incr rounds
  puts "antenna repair round $rounds"
  keep_isolation_inputs 0
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  keep_isolation_inputs 1
  detailed_route {*}$route_args
}
set antenna_nets [check_antennas -report_file $reports/5_2_antenna.rpt]
puts "antenna: $antenna_nets nets over the ratio after $rounds repair rounds"

# Fillers without decap cells close the rows. Their only metal is the
# Metal1 rails, which the cells' rails already draw.
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose
write_db $::env(LEVEL_DIR)/5_2_route.odb

set summary [open $reports/5_2_route.rpt w]
puts $summary "$::env(LEVEL) after detailed route"
puts $summary "antenna nets over the ratio: $antenna_nets (repair rounds: $rounds)"
# grep exits 1 on no match, which is a count of zero; a missing report is an
# error that stops the stage.
if {![file exists $reports/5_2_route_drc.rpt]} {
  error "detail_route: no router report $reports/5_2_route_drc.rpt"
}
set violations 0
catch {set violations [exec grep -c {violation type} $reports/5_2_route_drc.rpt]}
puts $summary "router violations: $violations"
close $summary
