# ------------------------------------------------------------------------------
# azp_engine.mbist.sdc: engine clock and test controls, memory BIST mode
# ------------------------------------------------------------------------------

# clk
create_clock -name clk -period 7.142 [get_ports clk]
set_clock_uncertainty -setup 0.2  [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# test controls
# Memory BIST runs with scan off.
set_case_analysis 0 [get_ports scan_mode]
# Memory BIST runs with scan off.
set_case_analysis 0 [get_ports scan_en]
# BIST owns both store SRAMs through their BIST pins in this mode.
set_case_analysis 1 [get_ports bist_enable]
