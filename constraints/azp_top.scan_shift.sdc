# ------------------------------------------------------------------------------
# azp_top.scan_shift.sdc: top clocks and test controls, scan shift mode
# ------------------------------------------------------------------------------

# clk
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.2  [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.2  [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [get_clocks ring_clk]

# scan ports
set scan_budget 10.0

# test controls
# Scan shift holds scan mode and scan enable asserted.
set_case_analysis 1 [get_ports scan_mode]
# Scan shift holds scan mode and scan enable asserted.
set_case_analysis 1 [get_ports scan_en]
