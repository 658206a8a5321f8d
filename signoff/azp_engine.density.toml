# ------------------------------------------------------------------------------
# azp_engine.density.toml: the kit's density rules on the engine partition
# ------------------------------------------------------------------------------

# Run with --only drc on the final layout, which carries no fill. Windows
# below a minimum density are left to the chip's fill, and a window above a
# maximum must not occur, since fill cannot remove metal.
include = "signoff/azp_engine.base.toml"
name    = "azp_engine_density"

[decks]
density     = true
extra_rules = false
