# ------------------------------------------------------------------------------
# azp_engine.toml: sign-off configuration of the engine partition
# ------------------------------------------------------------------------------

include = "signoff/azp_engine.base.toml"

# The kit's extra DRC rules, latch-up above all, took 1.6 hours of the engine's whole
# run (run 040). They are left out here, as at a release of over 10,000
# cells, and run on the same layout in a run of their own
# (azp_engine.extra_drc.toml).
[decks]
extra_rules = false
