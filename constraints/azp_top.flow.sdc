# ------------------------------------------------------------------------------
# azp_top.flow.sdc: test controls free in the flow
# ------------------------------------------------------------------------------

# scan enable
# The flow frees scan_en, so that hold repair also covers the shift paths
# into the scan inputs. Every sign-off mode holds it by case analysis.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core -min 0.0          [get_ports scan_en]
# scan_en changes only between shift and capture, with a shift period of
# 40 ns to settle, so only its hold is timed here. A multicycle path would
# lose to the crossing bounds where it reaches ring_clk registers.
set_false_path -setup -from [get_ports scan_en]

# scan mode
# The flow frees scan_mode too, because repair skips a net held by case
# analysis, and the test control's net across the spine kept a 4.3 ns slew.
# It is static in every session, so no path from it is timed.
unset_case_analysis [get_ports scan_mode]
set_false_path -from [get_ports scan_mode]
