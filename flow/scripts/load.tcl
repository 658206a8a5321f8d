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
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}
