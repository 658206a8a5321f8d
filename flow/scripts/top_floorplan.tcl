# ------------------------------------------------------------------------------
# top_floorplan.tcl: die, engine array, tables, keep-out and pins
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
load_stage $::env(SYNTH_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc snap {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

# ==============================================================================
# Netlist clean-up
# ==============================================================================

foreach tie {{sg13g2_tielo L_LO} {sg13g2_tiehi L_HI}} {
  lassign $tie cell pin
  set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$pin
}
remove_buffers

# ==============================================================================
# Die size
# ==============================================================================

set engines {}
set tables  {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "azp_engine"} {
    lappend engines $inst
  } elseif {[$master isBlock]} {
    lappend tables $inst
  } else {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
if {[llength $engines] != 4 || [llength $tables] != 2} {
  error "expected four engines and two parameter SRAMs, found [llength $engines] and [llength $tables]"
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set engines [lsort -command $by_name $engines]
set tables  [lsort -command $by_name $tables]

set engine_width  [microns [[[lindex $engines 0] getMaster] getWidth]]
set engine_height [microns [[[lindex $engines 0] getMaster] getHeight]]
set table_width   [microns [[[lindex $tables 0] getMaster] getWidth]]
set table_height  [microns [[[lindex $tables 0] getMaster] getHeight]]

# The keep-out takes the southwest corner, and the south-west engine is
# shifted east of it with the whole array, which leaves the west band. The
# north and south margins hold one east-west supply strap per net.
set keepout     200.0
set west_band   210.0
set channel     $::env(COLUMN_CHANNEL)
set east_margin 40.0
set edge_margin 58.8
set halo        20.0

# The spine holds the top's cells at the placement density, with scan and
# repair growth, beside the two tables and their halos. The west band and
# the east margin take part of the cells.
set density      $::env(PLACE_DENSITY)
set growth       1.35
set die_width    [snap [expr {$west_band + 2 * $engine_width + $channel + $east_margin}] 0.48]
set spine_needed [expr {($cell_area * $growth / $density + 2 * ($table_width + 2 * $halo) * ($table_height + 2 * $halo)) \
                          / ($die_width - $west_band - $east_margin)}]
set spine        [snap [expr {max(400.0, $spine_needed)}] 3.78]
set die_height   [snap [expr {2 * $engine_height + $spine + 2 * $edge_margin}] 0.42]

puts "Top die size"
puts [format "  %-30s %10.0f um2" "top cells, synthesized" $cell_area]
puts [format "  %-30s %8.2f x %.2f um" "engine" $engine_width $engine_height]
puts [format "  %-30s %10.1f um (at least 400)" "spine needed" $spine_needed]
puts [format "  %-30s %10.1f um" "spine" $spine]
puts [format "  %-30s %8.2f x %.2f um" "die" $die_width $die_height]
puts [format "  %-30s %10.3f" "aspect" [expr {max($die_width, $die_height) / min($die_width, $die_height)}]]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
if {$aspect > 1.3} {
  error "die aspect $aspect is outside 1:1 to 1.3:1"
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 10.08 10.08 [expr {$die_width - 10.08}] [snap [expr {$die_height - 10.08}] 0.42]] \
  -site CoreSite

source $::env(PLATFORM_DIR)/make_tracks.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl

# ==============================================================================
# Engines
# ==============================================================================

# Engines 0 and 1 form the north row, R0 with their pins facing south onto the
# spine. Engines 2 and 3 form the south row, mirrored (MX) with pins facing
# north, so the inputs stay west in every copy.
set x_west  $west_band
set x_east  [expr {$west_band + $engine_width + $channel}]
set y_south $edge_margin
set y_north [expr {$edge_margin + $engine_height + $spine}]
set slots [list [list $x_west $y_north R0] [list $x_east $y_north R0] \
                [list $x_west $y_south MX] [list $x_east $y_south MX]]
foreach inst $engines slot $slots {
  lassign $slot x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "  %-12s at %8.2f %8.2f %s" [$inst getName] $x $y $orientation]
}

# ==============================================================================
# Parameter tables
# ==============================================================================

# Each table lies in the middle of the spine, below the pin-free middle of
# one engine column's edge, R0 with its pins facing south onto the spine's
# logic. The engines' pin groups then face open spine on both sides of each
# table, where nets cross the table row.
set spine_bottom [expr {$edge_margin + $engine_height}]
set input_end    [expr {20 + $::env(ENGINE_INPUT_SPAN)}]
set output_start [expr {$engine_width - 20 - $::env(ENGINE_OUTPUT_SPAN)}]
if {$output_start - $input_end < $table_width + 2 * $halo} {
  error "a table with its halo does not fit between an engine's pin groups"
}
set y [snap [expr {$spine_bottom + ($spine - $table_height) / 2}] 0.42]
foreach inst $tables column [list $x_west $x_east] {
  set x [snap [expr {$column + ($input_end + $output_start - $table_width) / 2}] 0.48]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "  %-40s at %8.2f %8.2f R0" [$inst getName] $x $y]
}
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 30

# The north and south margins carry only the supply straps, so their rows go.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y_south * $dbu || [$box yMin] >= ($y_north + $engine_height) * $dbu} {
    odb::dbRow_destroy $row
  }
}

# ==============================================================================
# Keep-out
# ==============================================================================

# The process and temperature monitor takes the southwest corner: no cell
# and no wire on any layer.
set corner [expr {round($keepout * $dbu)}]
odb::dbBlockage_create $block 0 0 $corner $corner
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer 0 0 $corner $corner
  }
}

# A rail within a via's reach of the keep-out loses its grid vias to the
# obstructions, which left the first row above it cut off from VSS (run 035).
# The rows over the keep-out's width end 3 um above it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $corner && [$box yMin] < $corner + 3 * $dbu} {
    odb::dbRow_destroy $row
  }
}

# ==============================================================================
# Pins
# ==============================================================================

# The link input, clock, reset and scan pins face the upstream store on the
# west edge, beside the spine's west end. Output stream and power pins face
# the formatter on the east edge. The ring enters at the north end of the
# west band.
set spine_low  [format %.2f [expr {$spine_bottom + 10}]]
set spine_high [format %.2f [expr {$spine_bottom + $spine - 10}]]
set west_pins  [get_ports {in_data* in_valid in_ready clk rst_n scan_en scan_mode scan_in* scan_out*}]
set east_pins  [get_ports {out_data* out_valid out_first out_ready az_switch_en az_power_good}]
set north_pins [get_ports {ring_clk ring_rst_n ring_sel ring_in ring_out}]
set_io_pin_constraint -pin_names $west_pins  -region left:$spine_low-$spine_high
set_io_pin_constraint -pin_names $east_pins  -region right:$spine_low-$spine_high
set_io_pin_constraint -pin_names $north_pins -region top:20-[expr {$west_band - 20}]
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 2

write_db $::env(LEVEL_DIR)/2_1_floorplan.odb
