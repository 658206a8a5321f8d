# ------------------------------------------------------------------------------
# handoff_sdc.tcl: constraints of one mode for the hand-off
# ------------------------------------------------------------------------------

# final database at every corner
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(LEVEL_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(LEVEL_DIR)/6_final_$corner.spef
}

# The port constraints take the register nearest the mean clock arrival at
# every loaded corner as their reference pin, so all corners are loaded and
# each session of the sign-off command may have picked another register.
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}

set written $::env(HANDOFF_SDC).written
write_sdc -no_timestamp -digits 4 $written

# Header
set time_unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]
set header [list [string repeat # 80] \
  "# [file tail $::env(HANDOFF_SDC)]: $::env(LEVEL) constraints, mode $::env(MODE)" \
  [string repeat # 80] \
  "# Written by OpenROAD write_sdc from the final database 6_final.odb of" \
  "# $::env(LEVEL) and its extracted parasitics at the corners [join $::env(CORNERS) {, }]," \
  "# after reading these constraints:"]
foreach sdc $::env(SDC_FILES) {
  lappend header "#   [file tail $sdc]"
}
lappend header \
  "# Port delays count from the clock arrival at their reference pin, the" \
  "# register nearest the mean arrival of the built tree at every corner." \
  "# Clocks are propagated. Mean register clock arrival:"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  set means [lmap corner $::env(CORNERS) {
    format "%s %.3f %s" $corner [mean_clock_arrival $clock $corner] $time_unit
  }]
  lappend header [format "#   %-10s %s" $clock [join $means {, }]]
  lappend header [format "#   %-10s %s" reference $pin]
}

# The figures are in the units of the Liberty views, which write_sdc leaves
# unnamed. set_units names them, so that a reader whose views differ warns.
set units {}
foreach quantity {time capacitance resistance voltage current} {
  lappend units -$quantity [sta::unit_scale_abbreviation $quantity][sta::unit_suffix $quantity]
}

set file [open $written]
set body [read $file]
close $file
set file [open $::env(HANDOFF_SDC) w]
puts $file [join $header \n]
puts $file "set_units $units"
puts -nonewline $file $body
close $file
file delete $written
