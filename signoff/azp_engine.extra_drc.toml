# ------------------------------------------------------------------------------
# azp_engine.extra_drc.toml: the kit's extra DRC rules on the engine partition
# ------------------------------------------------------------------------------

# Run with --only drc on the layout that azp_engine.toml signs off.
include = "signoff/azp_engine.base.toml"
name    = "azp_engine_extra_drc"
