# ------------------------------------------------------------------------------
# cts.tcl: clock trees, post-tree repair and detailed placement
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] repair.tcl]
load_stage $::env(LEVEL_DIR)/3_3_place.odb

# cells kept out of repair, as in place.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ==============================================================================
# Clock trees
# ==============================================================================

# The kit's Liberty limits fanout to 8, clock nets included, so a leaf
# cluster holds eight sinks at most, and the trunk is buffered every
# CTS_BUF_DISTANCE um. A hardened block's clock pin counts with the
# insertion delay of its timing view. Left to itself the builder takes
# sg13g2_buf_16 for every buffer, which put the engine 3 points over its
# utilization, so the tree is built from its smaller buffers.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} -repair_clock_nets
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup -digits 3
write_db $::env(LEVEL_DIR)/4_1_cts_tree.odb

# ==============================================================================
# Timing repair
# ==============================================================================

# The constraints are read again with the tree in place, so the port budgets
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION) \
  -max_iterations $::env(REPAIR_ITERATIONS)
if {[remove_buffer_chains]} {
  repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION) \
    -max_iterations $::env(REPAIR_ITERATIONS) -skip_buffering
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
check_placement -verbose

# Cells added by repair join the supply nets.
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
write_db $::env(LEVEL_DIR)/4_1_cts.odb
