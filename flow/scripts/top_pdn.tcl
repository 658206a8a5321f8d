# ------------------------------------------------------------------------------
# top_pdn.tcl: top grid for VDD_AO, VDD_AZ and VSS
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
load_stage $::env(LEVEL_DIR)/2_2_scan.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set tm1   [$tech findLayer TopMetal1]
set tm2   [$tech findLayer TopMetal2]
set die   [$block getDieArea]

# ==============================================================================
# Supply nets
# ==============================================================================

# Top cells and the parameter tables are on VDD_AO. The engine macros' VDD
# pins are VDD_AZ. VSS is common.
foreach name {VDD_AO VDD_AZ VSS} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType [expr {$name eq "VSS" ? "GROUND" : "POWER"}]
}
# The first rule that matches a pin decides, so the engines' rule comes first.
add_global_connection -net VDD_AZ -inst_pattern {^u_engine[0-9]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_AO -pin_pattern {^VDD$}       -power
add_global_connection -net VDD_AO -pin_pattern {^VDD!$}
add_global_connection -net VDD_AO -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS    -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS    -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD_AO -ground VSS -secondary_power VDD_AZ

# ==============================================================================
# Engine column straps
# ==============================================================================

# Over each engine the top draws TopMetal2 straps north-south, directly above
# the engine's TopMetal1 supply pins and joined to them along their length.
# VDD_AO straps run in the gaps between them. Across the spine the same
# positions continue on TopMetal1, under the spine's east-west TopMetal2
# straps, so no two nets cross on one layer. Toward the north and south edges
# the straps run on to the die edge, where the taps are.
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "azp_engine"} { lappend engines $inst }
}
set master  [[lindex $engines 0] getMaster]
set columns {}
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  if {$type ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
      lappend columns [list [$box xMin] [$box xMax] [expr {$type eq "POWER" ? "VDD_AZ" : "VSS"}]]
    }
  }
}
# A pin's strap and the end pieces at the engine's edges share one x span.
set columns [lsort -unique -integer -index 0 $columns]

# VDD_AO takes the middle of each gap between two engine pins.
set gaps {}
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
  set width  [expr {[lindex $left 1] - [lindex $left 0]}]
  set middle [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
  lappend gaps [list [expr {$middle - $width / 2}] [expr {$middle + $width / 2}] VDD_AO]
}
set columns [lsort -integer -index 0 [concat $columns $gaps]]
puts "Engine column straps per engine: [llength $columns]"

# The engines' pins repeat at the strap pitch, and the columns are a whole
# number of pitches apart, so one TopMetal1 pattern of the core grid lines up
# with the pins of every engine: across the spine it continues them. pdngen
# offsets count to a strap's centre line.
set pitch     $::env(STRAP_PITCH)
set core_x    [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set engine_x  [expr {double([[[lindex $engines 0] getBBox] xMin]) / $dbu}]
set first_pin [lindex $columns [lsearch -index 2 $columns VSS]]
set width     [expr {double([lindex $first_pin 1] - [lindex $first_pin 0]) / $dbu}]
set vss_x     [expr {$engine_x + double([lindex $first_pin 0]) / $dbu - $core_x}]
set vss_offset [expr {fmod($vss_x + $width / 2, $pitch)}]
set ao_offset  [expr {fmod($vss_x + $width / 2 + $pitch / 4, $pitch / 2)}]

# Keep the core grid's straps off the engines and the margins beyond them.
# TopMetal2 keeps further off, so the column straps can end on the spine's
# TopMetal1 without meeting its east-west straps.
set reach(TopMetal1) [expr {10 * $dbu}]
set reach(TopMetal2) [expr {45 * $dbu}]
set temporary {}
foreach inst $engines {
  set box [$inst getBBox]
  set north_row [expr {[$inst getOrient] eq "R0"}]
  foreach layer [list $tm1 $tm2] {
    set margin $reach([$layer getName])
    set y0 [expr {$north_row ? [$box yMin] - $margin : [$die yMin]}]
    set y1 [expr {$north_row ? [$die yMax] : [$box yMax] + $margin}]
    lappend temporary [odb::dbObstruction_create $block $layer \
      [expr {[$box xMin] - $margin}] $y0 [expr {[$box xMax] + $margin}] $y1]
  }
}

# ==============================================================================
# Core grid
# ==============================================================================

# Metal1 rails reach the TopMetal1 straps, which cross the TopMetal2 straps of
# every net in the spine and beside the array.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe  -grid top -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid top -layer TopMetal1 -width $width -pitch $pitch -spacing [expr {$pitch / 2 - $width}] \
  -offset $vss_offset -nets {VSS VDD_AZ}
add_pdn_stripe  -grid top -layer TopMetal1 -width $width -pitch [expr {$pitch / 2}] -offset $ao_offset -nets {VDD_AO}
add_pdn_stripe  -grid top -layer TopMetal2 -width 10.0 -pitch 45.0 -spacing 5.0 -offset 10.0 -nets {VDD_AO VDD_AZ VSS}
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# The parameter tables have upright Metal4 supply pins, crossed here by
# TopMetal1-fed Metal5 straps as in the engine. The grid's halo stays inside
# the 20 um that the rows are cut back by: pdngen drops the core grid's rail
# vias in a macro grid's area, and a rail at its edge was fed only from its
# ends, 70 mV down over the tables.
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "azp_engine"} { lappend tables [[$inst getMaster] getName] }
}
define_pdn_grid -name tables -macro -cells [lsort -unique $tables] -halo 10 -grid_over_boundary
add_pdn_stripe  -grid tables -layer Metal5 -width 2.0 -pitch 10.0 -offset 5.0
add_pdn_connect -grid tables -layers {Metal4 Metal5}
add_pdn_connect -grid tables -layers {Metal5 TopMetal1}

pdngen

foreach obstruction $temporary {
  odb::dbObstruction_destroy $obstruction
}

# ==============================================================================
# Engine column straps, drawn
# ==============================================================================

proc strap_wire {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  return [lindex [$net getSWires] 0]
}

# Vias to an engine pin every 10 um along the strap, four across. pdngen
# places none there, since the abstract obstructs TopMetal1 over the engine.
# The pitch is a whole number of manufacturing grid steps: a third of 7 um
# put three vias in four off the grid (167,184 DRC markers, run 036).
proc via_column {wire x0 x1 y0 y1} {
  set via   [[ord::get_db_tech] findVia TopVia2EWNS]
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set step  [expr {10 * $dbu}]
  set edge  [expr {round(1.5 * $dbu)}]
  set pitch [expr {($x1 - $x0 - 2 * $edge) / 3 / $grid * $grid}]
  for {set y [expr {$y0 + $edge}]} {$y <= $y1 - $edge} {incr y $step} {
    for {set k 0} {$k < 4} {incr k} {
      odb::dbSBox_create $wire $via [expr {$x0 + $edge + $k * $pitch}] $y STRIPE
    }
  }
}

# Each strap reaches the die edge on the margin side and ends 35 um into the
# spine, over the core grid's TopMetal1 strap that continues it.
set overlap [expr {35 * $dbu}]
foreach inst $engines {
  set box [$inst getBBox]
  set north_row [expr {[$inst getOrient] eq "R0"}]
  foreach column $columns {
    lassign $column x0 x1 net
    set y0 [expr {$north_row ? [$box yMin] - $overlap : [$die yMin]}]
    set y1 [expr {$north_row ? [$die yMax] : [$box yMax] + $overlap}]
    set wire [strap_wire $net]
    odb::dbSBox_create $wire $tm2 [expr {[$box xMin] + $x0}] $y0 [expr {[$box xMin] + $x1}] $y1 STRIPE
    if {$net ne "VDD_AO"} {
      via_column $wire [expr {[$box xMin] + $x0}] [expr {[$box xMin] + $x1}] [$box yMin] [$box yMax]
    }
  }
}

# VDD_AZ feeds no cell of the top, so pdngen leaves out its straps. Across
# the spine it is drawn here: TopMetal1 continuing each engine VDD pin, and
# east-west TopMetal2 in the pattern's free slot, 15 um above each VDD_AO
# strap.
set spine_bottom 0
set spine_top    [$die yMax]
foreach inst $engines {
  if {[$inst getOrient] eq "R0"} {
    set spine_top [expr {min($spine_top, [[$inst getBBox] yMin])}]
  } else {
    set spine_bottom [expr {max($spine_bottom, [[$inst getBBox] yMax])}]
  }
}
set az_wire [strap_wire VDD_AZ]
foreach inst $engines {
  if {[$inst getOrient] ne "R0"} continue
  foreach column $columns {
    lassign $column x0 x1 net
    if {$net ne "VDD_AZ"} continue
    set x [[$inst getBBox] xMin]
    odb::dbSBox_create $az_wire $tm1 [expr {$x + $x0}] $spine_bottom [expr {$x + $x1}] $spine_top STRIPE
  }
}
set slot [expr {15 * $dbu}]
foreach wire [[$block findNet VDD_AO] getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $tm2 || [$box getDX] < [$box getDY]} continue
    if {[$box yMin] < $spine_bottom || [$box yMax] + $slot > $spine_top} continue
    odb::dbSBox_create $az_wire $tm2 [$box xMin] [expr {[$box yMin] + $slot}] [$box xMax] [expr {[$box yMax] + $slot}] STRIPE
  }
}

# ==============================================================================
# Margin straps
# ==============================================================================

# In the north and south margins one TopMetal1 strap per net runs east-west
# under the column straps, so every column strap of a net reaches every tap
# of that net. Without them a tap fed one column strap alone, and VDD_AO
# dropped 6.8% on its way to the spine. The core grid keeps TopMetal1 off the
# margins over the array, so no two nets cross.
set array_x0 [$die xMax]
set array_x1 [$die xMin]
set south_margin [$die yMax]
set north_margin [$die yMin]
foreach inst $engines {
  set box [$inst getBBox]
  set array_x0 [expr {min($array_x0, [$box xMin])}]
  set array_x1 [expr {max($array_x1, [$box xMax])}]
  if {[$inst getOrient] eq "R0"} {
    set north_margin [expr {max($north_margin, [$box yMax])}]
  } else {
    set south_margin [expr {min($south_margin, [$box yMin])}]
  }
}
set clearance [expr {5 * $dbu}]
set spacing   [expr {4 * $dbu}]
foreach band [list [list [$die yMin] $south_margin] [list $north_margin [$die yMax]]] {
  lassign $band y0 y1
  set width [expr {($y1 - $y0 - 2 * $clearance - 2 * $spacing) / 3 / 10 * 10}]
  set y [expr {$y0 + $clearance}]
  foreach net {VSS VDD_AZ VDD_AO} {
    odb::dbSBox_create [strap_wire $net] $tm1 $array_x0 $y $array_x1 [expr {$y + $width}] STRIPE
    set y [expr {$y + $width + $spacing}]
  }
}
puts [format "Margin straps: %.1f um wide" [expr {double($width) / $dbu}]]

# Vias join the drawn straps to each other and to the core grid's TopMetal1
# wherever a net overlaps itself.
pdngen -reset
set_voltage_domain -name CORE -power VDD_AO -ground VSS -secondary_power VDD_AZ
define_pdn_grid -name drawn -existing
add_pdn_connect -grid drawn -layers {TopMetal1 TopMetal2}
pdngen

# ==============================================================================
# Supply taps
# ==============================================================================

# Five VDD_AO, five VDD_AZ and ten VSS taps on TopMetal2, each at the die-edge
# end of a column strap of its net. Each edge's taps of a net are spread
# evenly along the array, and the margin straps share them among the columns.
# The taps of a net are shapes of one port named after the net, as in the
# UPF. With a port for each tap, the netlist with supply pins left every port
# apart from the net that the cells use.
proc add_tap {net_name x0 x1 y0 y1} {
  set block [ord::get_db_block]
  set net   [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer TopMetal2] $x0 $y0 $x1 $y1
  $pin setPlacementStatus FIRM
}

set tap_depth [expr {10 * $dbu}]
set quota {
  VDD_AO {south 3 north 2}
  VDD_AZ {south 2 north 3}
  VSS    {south 5 north 5}
}
dict for {net edges} $quota {
  set index 0
  dict for {edge count} $edges {
    set ends {}
    foreach inst $engines {
      if {([$inst getOrient] eq "R0") != ($edge eq "north")} continue
      foreach column [lsearch -all -inline -index 2 $columns $net] {
        lassign $column x0 x1
        lappend ends [list [expr {[[$inst getBBox] xMin] + $x0}] [expr {[[$inst getBBox] xMin] + $x1}]]
      }
    }
    set step [expr {double($array_x1 - $array_x0) / $count}]
    for {set k 0} {$k < $count} {incr k} {
      set target [expr {$array_x0 + ($k + 0.5) * $step}]
      set nearest [lindex $ends 0]
      foreach end $ends {
        if {abs([tcl::mathop::+ {*}$end] / 2.0 - $target) < abs([tcl::mathop::+ {*}$nearest] / 2.0 - $target)} {
          set nearest $end
        }
      }
      lassign $nearest x0 x1
      set y0 [expr {$edge eq "north" ? [$die yMax] - $tap_depth : [$die yMin]}]
      set y1 [expr {$edge eq "north" ? [$die yMax] : [$die yMin] + $tap_depth}]
      add_tap $net $x0 $x1 $y0 $y1
      puts [format "  %-6s tap %d %-5s at x %8.2f um" $net $index $edge [expr {($x0 + $x1) / 2.0 / $dbu}]]
      incr index
    }
  }
}

write_db $::env(LEVEL_DIR)/2_3_pdn.odb
