# ------------------------------------------------------------------------------
# azp_engine.scan_shift.sdc: engine clock and test controls, scan shift mode
# ------------------------------------------------------------------------------

# clk
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.2  [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# test controls
# Scan shift holds scan mode and scan enable asserted.
set_case_analysis 1 [get_ports scan_mode]
# Scan shift holds scan mode and scan enable asserted.
set_case_analysis 1 [get_ports scan_en]
