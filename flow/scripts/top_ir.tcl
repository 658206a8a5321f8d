# ------------------------------------------------------------------------------
# top_ir.tcl: static drop of the top grid at estimated power
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
load_stage $::env(LEVEL_DIR)/$::env(STAGE_IN).odb

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set supply 1.2

# Estimated power
# Each engine draws its share of VDD_AZ as the macro's own power. The top's
# VDD_AO power is spread over its cells and tables by area.
set engine_watts [expr {$::env(ENGINE_POWER_MW) / 1000.0}]
set top_watts    [expr {$::env(TOP_POWER_MW) / 1000.0}]
set top_area 0.0
set top_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "azp_engine"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $engine_watts
  } else {
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set top_area [expr {$top_area + $area}]
    lappend top_insts [list [$inst getName] $area]
  }
}
foreach entry $top_insts {
  lassign $entry name area
  set_pdnsim_inst_power -inst $name -power [expr {$top_watts * $area / $top_area}]
}

foreach net {VDD_AO VDD_AZ} {
  set_pdnsim_net_voltage -net $net -voltage $supply
}
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Each net is fed at its block pins, which are the TopMetal2 taps alone.
# The solver draws a macro's current at one node of the instance.
set report [open $::env(LEVEL_DIR)/reports/ir_drop.rpt w]
puts $report "Static drop of the top grid at $::env(STAGE_IN), fed at the TopMetal2 taps"
puts $report [format "engine power %.1f mW each on VDD_AZ, top power %.1f mW on VDD_AO" \
  $::env(ENGINE_POWER_MW) $::env(TOP_POWER_MW)]
puts $report ""
puts $report [format "%-8s %12s %10s %10s  %s" net worst_mv worst_pct limit_pct worst_instance]
foreach net {VDD_AZ VDD_AO VSS} {
  set voltages $::env(LEVEL_DIR)/reports/ir_$net.csv
  analyze_power_grid -net $net -corner slow -voltage_file $voltages
  set worst 0.0
  set worst_instance ""
  set file [open $voltages]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    set drop [expr {$net eq "VSS" ? $volts : $supply - $volts}]
    if {$drop > $worst} {
      set worst $drop
      set worst_instance [lindex $fields 0]
    }
  }
  close $file
  puts $report [format "%-8s %12.2f %10.3f %10.1f  %s" $net [expr {1000 * $worst}] [expr {100 * $worst / $supply}] 1.2 $worst_instance]
}
close $report
puts [exec cat $::env(LEVEL_DIR)/reports/ir_drop.rpt]
