# ------------------------------------------------------------------------------
# azp_engine.density.toml: the kit's density rules on the engine partition
# ------------------------------------------------------------------------------

# Run with --only drc on the final layout with its fill. The engine alone
# has no TopMetal2, whose global minimum (TM2.c) the top's straps meet over
# it, so that rule alone may fail here; the top's run reads the engines'
# shapes.
include = "signoff/azp_engine.base.toml"
name    = "azp_engine_density"

[decks]
density     = true
extra_rules = false
