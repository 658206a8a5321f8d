# ------------------------------------------------------------------------------
# route_detours.tcl: signal nets whose route guides reach far beyond their pins
# ------------------------------------------------------------------------------
#
# A report, not a check: it lists each signal net whose route guides span
# more than DETOUR_UM (default 200) beyond the half perimeter of its pins
# (cell boxes and port shapes), and counts them. Run it on a stage database:
#
#   DETOUR_DB=build/azp_top/5_3_eco.odb openroad -no_init -no_splash \
#     -threads 1 -exit scripts/route_detours.tcl
#
# It reads the database alone, without libraries or parasitics.

if {![info exists ::env(DETOUR_DB)] || ![file exists $::env(DETOUR_DB)]} {
  puts "route_detours: no database given in DETOUR_DB"
  exit 1
}
read_db $::env(DETOUR_DB)
set limit [expr {[info exists ::env(DETOUR_UM)] ? $::env(DETOUR_UM) : 200}]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc span {boxes} {
  set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
  foreach box $boxes {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list $x0 $y0 $x1 $y1]
}

set routed 0
set detours 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set guides [$net getGuides]
  if {![llength $guides]} continue
  incr routed
  set guide_boxes {}
  foreach guide $guides {
    lappend guide_boxes [$guide getBox]
  }
  set pin_boxes {}
  foreach iterm [$net getITerms] {
    lappend pin_boxes [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pin_boxes [$bterm getBBox]
  }
  if {![llength $pin_boxes]} continue
  lassign [span $guide_boxes] gx0 gy0 gx1 gy1
  lassign [span $pin_boxes] px0 py0 px1 py1
  set excess [expr {(($gx1 - $gx0) + ($gy1 - $gy0) - ($px1 - $px0) - ($py1 - $py0)) / double($dbu)}]
  if {$excess <= $limit} continue
  incr detours
  puts [format "detour %-50s %6.0f um  pins %5.0f %5.0f %5.0f %5.0f  guides %5.0f %5.0f %5.0f %5.0f" \
    [$net getName] $excess \
    [expr {$px0 / double($dbu)}] [expr {$py0 / double($dbu)}] [expr {$px1 / double($dbu)}] [expr {$py1 / double($dbu)}] \
    [expr {$gx0 / double($dbu)}] [expr {$gy0 / double($dbu)}] [expr {$gx1 / double($dbu)}] [expr {$gy1 / double($dbu)}]]
}
puts "route_detours: $detours of $routed signal nets with guides have guides over $limit um beyond their pins"
