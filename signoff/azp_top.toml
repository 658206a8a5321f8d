# ------------------------------------------------------------------------------
# azp_top.toml: sign-off configuration of the top level
# ------------------------------------------------------------------------------

include = "signoff/azp_top.base.toml"

# The kit's extra DRC rules, latch-up above all, took 3.2 hours of the top's whole
# run (run 041). They are left out here, as at a release of over 10,000
# cells, and run on the same layout in a run of their own
# (azp_top.extra_drc.toml).
[decks]
extra_rules = false
