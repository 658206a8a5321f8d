# ------------------------------------------------------------------------------
# load.tcl: corners, a stage database and its constraints
# ------------------------------------------------------------------------------

proc load_stage {database} {
  file mkdir $::env(LEVEL_DIR)/reports
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $library
    }
  }
  read_db $database
  source $::env(PLATFORM_DIR)/setRC.tcl
  keep_isolation_inputs

  # Once the tree is built, the port budgets count from the registers' mean
  # clock arrival, which the constraints measure on estimated parasitics.
  if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
    estimate_parasitics -placement
  }
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
}

# Isolation inputs
# Every output of a switched partition must meet its clamp directly, since a
# buffer or delay cell there would sit in the top and pass an unpowered
# input. Repair leaves these nets alone. Diodes cannot join a dont_touch net
# (ODB-0373), so diode insertion releases them for its own step.
proc keep_isolation_inputs {{keep 1}} {
  if {![info exists ::env(SWITCHED_BLOCKS)] || $::env(SWITCHED_BLOCKS) eq ""} {
    return
  }
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::env(SWITCHED_BLOCKS)} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      $net setDoNotTouch $keep
      incr kept
    }
  }
  puts "Isolation inputs: $kept nets from switched partitions [expr {$keep ? {kept out of repair} : {released}}]"
}
