# ------------------------------------------------------------------------------
# timing_model.tcl: engine Liberty view at one corner
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
load_stage $::env(LEVEL_DIR)/$::env(STAGE_IN).odb

# A routed engine is modelled on its extracted parasitics.
if {$::env(STAGE_SPEF) ne ""} {
  read_spef $::env(STAGE_SPEF)
} else {
  estimate_parasitics -placement
}

# The model holds the engine's own arcs. Source latency belongs to the top.
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -library_name azp_engine_$corner -cell_name azp_engine \
  $::env(ENGINE_VIEWS)/azp_engine_$corner.lib
