# ------------------------------------------------------------------------------
# timing_model.tcl: Liberty view of a level (LEVEL) at one corner
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
load_stage $::env(LEVEL_DIR)/$::env(STAGE_IN).odb

# A routed level is modelled on its extracted parasitics.
if {$::env(STAGE_SPEF) ne ""} {
  read_spef $::env(STAGE_SPEF)
} else {
  estimate_parasitics -placement
}

# The model holds the level's own arcs. Source latency belongs to the level
# above.
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set cell $::env(LEVEL)
write_timing_model -library_name ${cell}_$corner -cell_name $cell \
  $::env(VIEW_DIR)/${cell}_$corner.lib
