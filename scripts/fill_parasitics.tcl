# ------------------------------------------------------------------------------
# fill_parasitics.tcl: parasitics of a level with its fill grounded
# ------------------------------------------------------------------------------

read_db $::env(FILL_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Fill as a ground net
# OpenRCX reads no fill objects, but it reads the wires of a supply net and
# takes their coupling as capacitance to ground. The GDS fill is added as
# the wires of a ground net of its own: grounded fill holds more charge than
# floating fill, so its figures bound the fill's load from above.
set count 0
if {$::env(FILL_SHAPES) ne ""} {
  set net   [odb::dbNet_create $block fill_bound]
  $net setSpecial
  $net setSigType GROUND
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [open $::env(FILL_SHAPES)]
  while {[gets $shapes line] >= 0} {
    lassign $line name x0 y0 x1 y1
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "fill_parasitics: no layer $name in the technology" }
    odb::dbSBox_create $swire $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] STRIPE
    incr count
  }
  close $shapes
  if {$count == 0} { error "fill_parasitics: no fill shapes in $::env(FILL_SHAPES)" }
}
puts "fill_parasitics: $count fill boxes on a ground net"

# Extraction
# As in the flow's own extraction stage, the nominal rules are scaled to RC
# max for the slow corner and RC min for the fast one.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set out $::env(FILL_SPEF_DIR)
file mkdir $out
write_spef $out/nominal.spef
set scale [file join [file dirname [info script]] .. flow scripts scale_spef.py]
exec python3 $scale $out/nominal.spef $out/slow_1p08V_125C.spef 1.12
exec python3 $scale $out/nominal.spef $out/fast_1p32V_m40C.spef 0.88
exec python3 $scale $out/nominal.spef $out/typ_1p20V_25C.spef 1.0
