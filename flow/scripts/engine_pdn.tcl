# ------------------------------------------------------------------------------
# engine_pdn.tcl: engine power grid on Metal5 and TopMetal1
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
load_stage $::env(LEVEL_DIR)/2_2_scan.odb

# The engine's own supply nets are VDD and VSS. The top joins VDD to VDD_AZ
# and VSS to its common VSS at the TopMetal1 pins.
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
# The rails and the Metal5 straps both run east-west, so each reaches the
# TopMetal1 straps by its own via stack. The Metal5 straps lie mid-row, clear
# of the rails' stacks, which a strap of the other net would block.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer Metal5    -width 2.0  -pitch 30.24 -spacing 13.12 -offset 17.01
add_pdn_stripe  -grid core -layer TopMetal1 -width 10.0 -pitch $::env(STRAP_PITCH) \
  -spacing [expr {$::env(STRAP_PITCH) / 2 - 10.0}] -offset 25.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# Metal5 straps cross each SRAM's upright Metal4 supply pins, which the
# core grid does not reach.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams [[$inst getMaster] getName] }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $srams] -halo $::env(SRAM_HALO) -grid_over_boundary
add_pdn_stripe  -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $::env(LEVEL_DIR)/2_3_pdn.odb
