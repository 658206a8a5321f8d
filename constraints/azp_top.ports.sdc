# ------------------------------------------------------------------------------
# azp_top.ports.sdc: top port budgets and crossings
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# ==============================================================================
# clk interfaces
# ==============================================================================

# sample link, west
set_input_delay  {*}$core -max 2.9 [get_ports {in_data* in_valid}]
set_input_delay  {*}$core -min 0.0 [get_ports {in_data* in_valid}]
set_output_delay {*}$core -max 2.9 [get_ports in_ready]
set_output_delay {*}$core -min 0.0 [get_ports in_ready]

# output stream and switch enable, east
set_input_delay  {*}$core -max 3.6 [get_ports out_ready]
set_input_delay  {*}$core -min 0.0 [get_ports out_ready]
set_output_delay {*}$core -max 3.6 [get_ports {out_data* out_valid out_first az_switch_en}]
set_output_delay {*}$core -min 0.0 [get_ports {out_data* out_valid out_first az_switch_en}]

# scan chains 0 to 18, west
# The mode sets the scan budget: the tester's 10 ns in scan shift, the west
# edge's 2.9 ns otherwise, where the chain outputs carry functional values.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in  [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set ring_scan_in  [get_ports {scan_in[19]}]
set ring_scan_out [get_ports {scan_out[19]}]
set_input_delay  {*}$core -max $scan_budget $core_scan_in
set_input_delay  {*}$core -min 0.0          $core_scan_in
set_output_delay {*}$core -max $scan_budget $core_scan_out
set_output_delay {*}$core -min 0.0          $core_scan_out

# ==============================================================================
# ring_clk interfaces
# ==============================================================================

# configuration ring, north
set_input_delay  {*}$ring -max 18.0 [get_ports {ring_sel ring_in}]
set_input_delay  {*}$ring -min 0.0  [get_ports {ring_sel ring_in}]
set_output_delay {*}$ring -max 18.0 [get_ports ring_out]
set_output_delay {*}$ring -min 0.0  [get_ports ring_out]

# scan chain 19, west
set_input_delay  {*}$ring -max $scan_budget $ring_scan_in
set_input_delay  {*}$ring -min 0.0          $ring_scan_in
set_output_delay {*}$ring -max $scan_budget $ring_scan_out
set_output_delay {*}$ring -min 0.0          $ring_scan_out

# ==============================================================================
# Crossings and asynchronous inputs
# ==============================================================================

# The ring and core clocks are asynchronous. Every crossing passes a
# synchronizer or the request/acknowledge handshake, so its delay is bounded
# to one core period instead of being timed against either clock.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# As above, in the core-to-ring direction.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold has no meaning between asynchronous clocks; the bound above stays.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# As above, in the core-to-ring direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Power good comes from the board at any time. It sets the loss flag
# asynchronously and enters the core through a synchronizer, so its paths
# are bounded to one core period.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports az_power_good]
# Power good has no clock, so it has no hold check.
set_false_path -hold -from [get_ports az_power_good]

# Both resets assert asynchronously and are released through reset
# synchronizers, so their paths are bounded to one core period.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The resets have no clock, so they have no hold check.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
