# ------------------------------------------------------------------------------
# azp_top.mbist.sdc: top clocks and test controls, memory BIST mode
# ------------------------------------------------------------------------------

# clk
create_clock -name clk -period 7.142 [get_ports clk]
set_clock_uncertainty -setup 0.2  [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.2  [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [get_clocks ring_clk]

# scan ports
set scan_budget 2.9

# test controls
# Memory BIST runs with scan off.
set_case_analysis 0 [get_ports scan_mode]
# Memory BIST runs with scan off.
set_case_analysis 0 [get_ports scan_en]
