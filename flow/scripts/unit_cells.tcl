# ------------------------------------------------------------------------------
# unit_cells.tcl: synthesized cells and area per engine unit
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
load_stage $::env(SYNTH_ODB)

# ABC's buffers are removed first, as the floorplan stage does, so the counts
# are those that placement starts from.
remove_buffers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set unit   [lindex [split [$inst getName] /] 0]
  if {$unit eq [$inst getName]} { set unit "(engine)" }
  if {![dict exists $units $unit]} { dict set units $unit {cells 0 flops 0 macros 0 area 0.0} }
  set row [dict get $units $unit]
  dict incr row [expr {[$master isBlock] ? "macros" : "cells"}]
  if {[$master isSequential]} { dict incr row flops }
  dict set row area [expr {[dict get $row area] + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  dict set units $unit $row
}

set report [open $::env(LEVEL_DIR)/reports/unit_cells_fft$::env(FFT_LENGTH).rpt w]
puts $report "Engine cells per unit, FFT_LENGTH $::env(FFT_LENGTH), after removal of synthesis buffers"
puts $report ""
puts $report [format "%-20s %8s %8s %8s %12s" unit cells flops macros area_um2]
set total {cells 0 flops 0 macros 0 area 0.0}
foreach unit [lsort [dict keys $units]] {
  set row [dict get $units $unit]
  puts $report [format "%-20s %8d %8d %8d %12.0f" $unit \
    [dict get $row cells] [dict get $row flops] [dict get $row macros] [dict get $row area]]
  foreach key {cells flops macros area} {
    dict set total $key [expr {[dict get $total $key] + [dict get $row $key]}]
  }
}
puts $report [format "%-20s %8d %8d %8d %12.0f" total \
  [dict get $total cells] [dict get $total flops] [dict get $total macros] [dict get $total area]]
close $report
