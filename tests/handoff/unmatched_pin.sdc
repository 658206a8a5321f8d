# ------------------------------------------------------------------------------
# unmatched_pin.sdc: a constraint on a pin that the engine lacks
# ------------------------------------------------------------------------------

# The engine has no instance u_missing_register.
set_case_analysis 0 [get_pins {u_missing_register/D}]
