# ------------------------------------------------------------------------------
# bus_names.tcl: buffers named after a bus bit
# ------------------------------------------------------------------------------

# Repair names a port's buffer after the port (input_param_word[54]5568),
# with brackets that are not escaped. A SPEF reader cannot map such a name
# back to the netlist, so its net was read without parasitics (run 040).
# The brackets become underscores before anything is extracted.
proc rename_bus_buffers {} {
  set renamed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {(^|[^\\])\[} $name]} {
      $inst rename [string map {[ _ ] _} $name]
      incr renamed
    }
  }
  puts "Buffers named after a bus bit: $renamed renamed"
}
