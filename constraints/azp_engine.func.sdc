# ------------------------------------------------------------------------------
# azp_engine.func.sdc: engine clock and test controls, functional mode
# ------------------------------------------------------------------------------

# clk
create_clock -name clk -period 7.142 [get_ports clk]
set_clock_uncertainty -setup 0.2  [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# test controls
# Functional mode holds scan off.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode holds scan off.
set_case_analysis 0 [get_ports scan_en]
# The store SRAMs take their functional pins while BIST is off, so their BIST pins are timed in mbist only.
set_case_analysis 0 [get_ports bist_enable]
