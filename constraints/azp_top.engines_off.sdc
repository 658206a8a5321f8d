# ------------------------------------------------------------------------------
# azp_top.engines_off.sdc: top clocks and test controls, engines powered off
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
# Scan is off while the engines are powered off.
set_case_analysis 0 [get_ports scan_mode]
# Scan is off while the engines are powered off.
set_case_analysis 0 [get_ports scan_en]

# engines off
# The sequencer holds every engine clamp closed while the engines are off, so
# no path out of an engine is timed in this mode. The clamp gates keep their
# RTL instance names, and their enable pins are held low.
set_case_analysis 0 [get_pins {u_clamp*.g_bit*.u_gate/B}]
