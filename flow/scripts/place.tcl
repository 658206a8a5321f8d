# ------------------------------------------------------------------------------
# place.tcl: repair and detailed placement
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
load_stage $::env(LEVEL_DIR)/3_2_scan_chains.odb

# The kit's clock gates and its weak-hold and double-drive cells are kept out
# of repair, as the platform keeps them out of synthesis.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ==============================================================================
# Electrical repair
# ==============================================================================

# Every switching port gets a buffer of its own, so the outside drive and
# load meet one cell beside the pin.
buffer_ports

# buffer_ports leaves out inputs under case analysis, as scan_mode is in the
# flow's functional constraints, so such a test control gets its buffer here.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach name {scan_en scan_mode} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set box   [$bterm getBBox]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell sg13g2_buf_1 -buffer_name input_$name \
    -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}

# ==============================================================================
# Clock gates enabled from the ports
# ==============================================================================

# A clock gate's enable is checked at the gate's own clock pin, near the root
# of the tree, so an enable computed from an input port in the same cycle has
# about 1.3 ns less than the port's registers. Global placement put the
# engine's parameter gate 313 um from its enable logic, and that wire took
# 0.34 ns of a path left at +0.19 ns, which setup repair did not improve
# (run 064). Each such gate goes beside the driver of its enable, and the
# tree builds its gated clock from there. The test controls are held
# constant in every functional mode, so they do not count.
proc enable_ports {net depth} {
  if {[dict exists $::enable_seen $net]} {
    return {}
  }
  dict set ::enable_seen $net 1
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {scan_en scan_mode}} {
      lappend ports [$bterm getName]
    }
  }
  if {$depth == 0} {
    return $ports
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend ports {*}[enable_ports [$input getNet] [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $ports]
}

foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
  set enable [[$inst findITerm GATE] getNet]
  set ::enable_seen [dict create]
  set ports [enable_ports $enable 20]
  if {![llength $ports]} continue
  foreach iterm [$enable getITerms] {
    if {![$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    puts [format "clock gate %s moved beside its enable driver %s (from %s)" \
      [$inst getName] [[$iterm getInst] getName] [join $ports " "]]
  }
}

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
write_db $::env(LEVEL_DIR)/3_2_place_repair.odb

# ==============================================================================
# Timing repair
# ==============================================================================

# The iteration bound stops a run whose RTL misses the period by far, where
# repair cannot converge; such a run is judged by its report.
estimate_parasitics -placement
repair_timing -setup {*}$::env(REPAIR_TIMING_FLAGS) -setup_margin 0.05 -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION) \
  -max_iterations $::env(REPAIR_ITERATIONS)
detailed_placement
check_placement -verbose

# Cells added by repair join the supply nets.
global_connect

# Every placed cell reaches the grid.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
    check_power_grid -net [$net getName]
  }
}

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
write_db $::env(LEVEL_DIR)/3_3_place.odb
