# ------------------------------------------------------------------------------
# azp_top.extra_drc.toml: the kit's extra DRC rules on the top level
# ------------------------------------------------------------------------------

# Run with --only drc on the layout that azp_top.toml signs off.
include = "signoff/azp_top.base.toml"
name    = "azp_top_extra_drc"
