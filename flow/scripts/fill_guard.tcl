# ------------------------------------------------------------------------------
# fill_guard.tcl: wires that the density fill keeps clear of
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
load_stage $::env(LEVEL_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(LEVEL_DIR)/6_final_$corner.spef
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Guarded nets
# Fill beside and over a wire adds to its load, and taken as grounded, a
# trial fill at the kit's spacings cost the engine's worst path 0.27 ns (run
# 052). The fill therefore keeps clear of every clock net and of every net
# whose driver lies on a path with less setup slack than FILL_GUARD_SLACK.
# The worst path through each driver counts, not only the worst path to each
# endpoint: a reset fanout tree that was not the worst path to a clock gate's
# enable lost 0.65 ns to the fill. The short nets from the input ports to
# their port buffers are left out.
set guarded {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { dict set guarded [$net getName] $net }
}
set clocks [dict size $guarded]
foreach driver [get_pins -hierarchical -filter "direction == output" *] {
  set slack [get_property $driver slack_max]
  if {$slack eq "" || $slack eq "INF" || $slack >= $::env(FILL_GUARD_SLACK)} continue
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} continue
  set db_net [sta::sta_to_db_net $net]
  if {$db_net ne "NULL" && ![$db_net isSpecial]} { dict set guarded [$db_net getName] $db_net }
}
set timed [expr {[dict size $guarded] - $clocks}]

# A level's slack at its ports rests on the port budgets, not on the paths
# across the boundary. The engine's output nets kept their fill while paths
# from them into the top's merge lost 0.6 ns flat (run 052), so every net on
# a port of the level is guarded too. At the top the engines' timing views
# carry the paths inside them, so the top's own slack already covers the
# nets at their pins: guarding those as well took Metal2 to 34.8% (run 053).
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && ![$net isSpecial]} { dict set guarded [$net getName] $net }
}
puts [format "fill_guard: %d clock nets, %d nets whose driver has under %.2f ns of setup slack, %d boundary nets" \
  $clocks $timed $::env(FILL_GUARD_SLACK) [expr {[dict size $guarded] - $clocks - $timed}]]

# The names go to a file, from which fill_guard.py takes the nets' routed
# wires in the final DEF.
set out [open $::env(FILL_GUARD_NETS) w]
foreach name [lsort [dict keys $guarded]] { puts $out $name }
close $out
if {![dict size $guarded]} { error "fill_guard: no guarded net" }
