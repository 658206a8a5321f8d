# ------------------------------------------------------------------------------
# azp_top.environment.sdc: top drive, load and on-chip variation
# ------------------------------------------------------------------------------

# drive
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# load
# The east edge drives a repeater across the die, the other edges adjoin.
set_load 0.010 [all_outputs]
set_load 0.025 [get_ports {out_data* out_valid out_first az_switch_en}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
