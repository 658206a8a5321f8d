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
