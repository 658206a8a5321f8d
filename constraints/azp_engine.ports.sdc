# ------------------------------------------------------------------------------
# azp_engine.ports.sdc: engine port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set period [get_property [get_clocks clk] period]
set core   [at_mean_arrival clk]

# engine boundary
# Every engine port is registered inside the engine, which gets 40% of the
# period. The top's 60% is the external delay seen here.
set top_share [expr {0.6 * $period}]
set inputs    {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en scan_mode}} { lappend inputs $port }
}

set_input_delay  {*}$core -max $top_share $inputs
set_input_delay  {*}$core -min 0.0        $inputs
set_output_delay {*}$core -max $top_share [all_outputs]
set_output_delay {*}$core -min 0.0        [all_outputs]
