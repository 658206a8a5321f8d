# ------------------------------------------------------------------------------
# engine_floorplan.tcl: engine outline, store SRAMs and pins
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
load_stage $::env(SYNTH_ODB)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Netlist clean-up
# ==============================================================================

# tie cells
foreach tie {{sg13g2_tielo L_LO} {sg13g2_tiehi L_HI}} {
  lassign $tie cell pin
  set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$pin
}

# ABC buffers
remove_buffers

# ==============================================================================
# Core size
# ==============================================================================

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# Scan growth is counted flop by flop, from each flop to its scan twin.
set cell_area  0.0
set sram_area  0.0
set scan_area  0.0
set flop_count 0
set srams      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + [master_area $master]}]
    lappend srams $inst
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  set name [$master getName]
  if {[string match sg13g2_df* $name]} {
    incr flop_count
    set twin [$db findMaster [string map {sg13g2_df sg13g2_sdf} $name]]
    if {$twin eq "NULL"} {
      error "flop $name has no scan twin in the library"
    }
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
  }
}

set utilization   [expr {$::env(UTILIZATION) / 100.0}]
set repair_growth $::env(REPAIR_GROWTH)
set final_cells   [expr {($cell_area + $scan_area) * $repair_growth}]
set core_area     [expr {($final_cells + $sram_area) / $utilization}]

# The SRAMs sit side by side along the north edge, so the core is at least
# as wide as both with their halos.
set halo        $::env(SRAM_HALO)
set sram_master [[lindex $srams 0] getMaster]
set sram_width  [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set sram_gap    [expr {2 * $halo}]
set min_width   [expr {[llength $srams] * $sram_width + ([llength $srams] - 1) * $sram_gap + 2 * $halo}]

# The outline is the one frozen with the RTL. The margins keep the core
# origin on the site and row grid. The south and north margins are one row,
# since the pins on the south edge need no more than that to reach the rows,
# and the west and east margins keep their 10 um.
set site_width 0.48
set row_height 3.78
set margin_x [expr {ceil($::env(CORE_MARGIN_X) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN_Y) / $row_height - 1e-6) * $row_height}]

# The die width plus the top's column channel is a whole number of TopMetal1
# strap pitches, so the supply pins of both engine columns share one pitch at
# the top and its straps over them follow one pattern.
set strap_pitch $::env(STRAP_PITCH)
set channel     $::env(COLUMN_CHANNEL)
lassign $::env(ENGINE_DIE) die_width die_height
set pitches [expr {($die_width + $channel) / $strap_pitch}]
if {abs($pitches - round($pitches)) > 1e-6} {
  error "engine width $die_width plus the $channel um channel is not a whole number of $strap_pitch um pitches"
}
set core_width  [expr {floor(($die_width - 2 * $margin_x) / $site_width + 1e-6) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $margin_y) / $row_height + 1e-6) * $row_height}]
if {$core_width < $min_width} {
  error "engine core of $core_width um is narrower than the $min_width um that the SRAMs need"
}

puts "Engine core size"
puts [format "  %-34s %12.0f um2" "standard cells, synthesized" $cell_area]
puts [format "  %-34s %12.0f um2 (%d flops)" "scan growth" $scan_area $flop_count]
puts [format "  %-34s %12.2f" "repair and tree growth" $repair_growth]
puts [format "  %-34s %12.0f um2" "standard cells, final estimate" $final_cells]
puts [format "  %-34s %12.0f um2 (%d SRAMs)" "SRAMs" $sram_area [llength $srams]]
puts [format "  %-34s %12.1f %%" "target utilization" $::env(UTILIZATION)]
puts [format "  %-34s %12.0f um2" "core area needed" $core_area]
puts [format "  %-34s %12.0f um2" "core area" [expr {$core_width * $core_height}]]
puts [format "  %-34s %8.2f x %.2f um" "core" $core_width $core_height]
puts [format "  %-34s %8.2f x %.2f um" "die" $die_width $die_height]
puts [format "  %-34s %12.1f %%" "utilization at this netlist" \
  [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site CoreSite

source $::env(PLATFORM_DIR)/make_tracks.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl

# ==============================================================================
# Store SRAMs
# ==============================================================================

# The store SRAMs are the instances of a block master under u_store, one per
# bank. Bank order runs west to east. R0 puts their bottom-edge pins toward
# the logic below.
set store {}
foreach inst $srams {
  if {[string match *u_store* [$inst getName]] && [string match -nocase *bank* [$inst getName]]} {
    lappend store $inst
  }
}
if {[llength $store] != 2 || [llength $srams] != 2} {
  error "expected two store SRAMs under u_store, found [llength $store] of [llength $srams] macros"
}
set store [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $store]

set core_top  [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set row_width [expr {2 * $sram_width + $sram_gap}]
set sram_x    [expr {round(($margin_x + ($core_width - $row_width) / 2) / 0.48) * 0.48}]
set sram_y    [expr {$core_top - $sram_height}]
foreach inst $store {
  place_macro -macro_name [$inst getName] -location [list $sram_x $sram_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "  %-40s at %8.2f %8.2f R0" [$inst getName] $sram_x $sram_y]
  set sram_x [expr {$sram_x + $sram_width + $sram_gap}]
}

# The band of the SRAMs, gap and halo included, takes no standard cells.
set band_x0 [expr {round(($margin_x + ($core_width - $row_width) / 2 - $halo) * $dbu)}]
set band_x1 [expr {round(($margin_x + ($core_width + $row_width) / 2 + $halo) * $dbu)}]
set band_y0 [expr {round(($sram_y - $halo) * $dbu)}]
set band_y1 [expr {round($core_top * $dbu)}]
odb::dbBlockage_create $block $band_x0 $band_y0 $band_x1 $band_y1
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 30

# ==============================================================================
# Pins
# ==============================================================================

# Every signal pin is on the south edge, facing the spine: inputs in a group
# at the west end and outputs in a group at the east end. The middle of the
# edge stays free, so that the top's parameter tables can lie below it
# without standing between an engine pin and the spine's logic.
set input_end    [expr {20 + $::env(ENGINE_INPUT_SPAN)}]
set output_start [expr {$die_width - 20 - $::env(ENGINE_OUTPUT_SPAN)}]
set_io_pin_constraint -direction INPUT  -region [format "bottom:%.2f-%.2f" 20 $input_end]
set_io_pin_constraint -direction OUTPUT -region [format "bottom:%.2f-%.2f" $output_start [expr {$die_width - 20}]]
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 2

write_db $::env(LEVEL_DIR)/2_1_floorplan.odb
