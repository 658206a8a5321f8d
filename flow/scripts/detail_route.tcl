# ------------------------------------------------------------------------------
# detail_route.tcl: detailed route, antenna repair and filler cells
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
load_stage $::env(LEVEL_DIR)/5_1_grt.odb

# Decap cells
# Decap cells take the rows' gaps ahead of routing, since the kit's M1.b
# breaks where they come after it: the router then keeps its Metal1 pin
# access clear of them. With about 37% Activ against 21% in a plain filler,
# they lift the level to the kit's minimum density. Every third one in a row
# is taken out again, which leaves the ECO rounds room beside their nets, and
# plain fillers close those gaps after routing. The filler placement needs
# the plain fillers for gaps too narrow for a decap cell, so they are placed
# here too and taken out at once.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {sg13g2_fill_1 sg13g2_fill_2}} {
    odb::dbInst_destroy $inst
  } elseif {[string match sg13g2_decap_* $master]} {
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x $inst]
  }
}
set removed 0
dict for {y row} $rows {
  set index 0
  foreach entry [lsort -integer -index 0 $row] {
    if {[incr index] % 3 == 0} {
      odb::dbInst_destroy [lindex $entry 1]
      incr removed
    }
  }
}
set decaps 0
set decap_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_decap_* [$master getName]]} {
    incr decaps
    set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "decap cells: %d placed, %d taken out for the ECO, %.0f um2" $decaps $removed $decap_area]

# The placer keeps its view of the rows from the first filler placement, and
# the fillers after the route then overlapped the decap cells on the top,
# which has no antenna round between. A legalization of the legal rows
# renews that view.
detailed_placement
check_placement -verbose
global_connect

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

# Plain fillers close the rest of the rows. Their only metal is the Metal1
# rails, which the cells' rails already draw.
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
