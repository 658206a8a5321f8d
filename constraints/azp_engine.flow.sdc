# ------------------------------------------------------------------------------
# azp_engine.flow.sdc: scan enable timed as data in the flow
# ------------------------------------------------------------------------------

# scan enable
# The flow frees scan_en, so that hold repair also covers the shift paths
# into the scan inputs. Every sign-off mode holds it by case analysis.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max $top_share [get_ports scan_en]
set_input_delay {*}$core -min 0.0        [get_ports scan_en]
# scan_en changes only between shift and capture, with a shift period of
# 40 ns to settle, so only its hold is timed here. A multicycle path would
# lose to the crossing bounds where it reaches ring_clk registers.
set_false_path -setup -from [get_ports scan_en]
