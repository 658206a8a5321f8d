# ------------------------------------------------------------------------------
# azp_top.density.toml: the kit's density rules on the top level
# ------------------------------------------------------------------------------

# Run with --only drc on the final layout with its fill and the engines'.
# Every minimum and maximum must hold.
include = "signoff/azp_top.base.toml"
name    = "azp_top_density"

[decks]
density     = true
extra_rules = false
