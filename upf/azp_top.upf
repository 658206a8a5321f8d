# ==============================================================================
# azp_top.upf : power intent of the azimuth processor
# ==============================================================================

upf_version 2.1
set_design_top azp_top

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# VDD_AZ is switched on the board by a load switch that az_switch_en drives,
# so the design holds no power switch and VDD_AZ enters as a port
create_supply_port VDD_AO -direction in
create_supply_port VDD_AZ -direction in
create_supply_port VSS    -direction in

create_supply_net  VDD_AO
create_supply_net  VDD_AZ
create_supply_net  VSS

connect_supply_net VDD_AO -ports VDD_AO
connect_supply_net VDD_AZ -ports VDD_AZ
connect_supply_net VSS    -ports VSS

# ------------------------------------------------------------------------------
# Domains
# ------------------------------------------------------------------------------

create_power_domain PD_AO -include_scope
create_power_domain PD_AZ -elements {u_engine0 u_engine1 u_engine2 u_engine3}

set_domain_supply_net PD_AO -primary_power_net VDD_AO -primary_ground_net VSS
set_domain_supply_net PD_AZ -primary_power_net VDD_AZ -primary_ground_net VSS

# ------------------------------------------------------------------------------
# Isolation
# ------------------------------------------------------------------------------

# The clamps are written in the RTL: one sg13g2_and2_1 per engine output bit,
# which the ECO may size to sg13g2_and2_2,
# in u_clamp0 to u_clamp3, on VDD_AO, clamping to 0 while isolation_n is low.
# isolation_n is low while the sequencer's isolation register or the power
# good loss flag is set, except in scan mode.
set clamp_cells {}
foreach engine {0 1 2 3} {
  for {set bit 0} {$bit < 25} {incr bit} {
    lappend clamp_cells [list u_clamp${engine}/g_bit\[${bit}\].u_gate A]
  }
}

set_isolation iso_engine_outputs \
  -domain               PD_AZ \
  -applies_to           outputs \
  -isolation_power_net  VDD_AO \
  -isolation_ground_net VSS \
  -clamp_value          0 \
  -isolation_signal     isolation_n \
  -isolation_sense      low \
  -location             parent \
  -instance             $clamp_cells

# Engine inputs are driven from VDD_AO and need no isolation
set_isolation iso_engine_inputs \
  -domain       PD_AZ \
  -applies_to   inputs \
  -no_isolation

# ------------------------------------------------------------------------------
# Level shifters
# ------------------------------------------------------------------------------

# Both rails are at the same voltage
set_level_shifter ls_none -domain PD_AZ -applies_to both -no_shift

# ------------------------------------------------------------------------------
# Power states
# ------------------------------------------------------------------------------

add_port_state VDD_AO -state {ON 1.2}
add_port_state VDD_AZ -state {ON 1.2} -state {OFF off}
add_port_state VSS    -state {GND 0}

create_pst azp_pst -supplies {VDD_AO VDD_AZ VSS}
add_pst_state engines_on  -pst azp_pst -state {ON ON  GND}
add_pst_state engines_off -pst azp_pst -state {ON OFF GND}
