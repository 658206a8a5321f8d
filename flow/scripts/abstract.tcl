# ------------------------------------------------------------------------------
# abstract.tcl: LEF abstract of a level (LEVEL) for the level above it
# ------------------------------------------------------------------------------
# The engine's abstract serves the top, and the top's the chip. Each layer
# that the level uses is covered by one obstruction over its outline.

source [file join [file dirname [info script]] load.tcl]
load_stage $::env(LEVEL_DIR)/$::env(STAGE_IN).odb

write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# Antenna areas on the level's pins
# write_abstract_lef gives the pins no antenna areas, so the antenna check
# and repair of the level above cannot see an input's gates: a long wire
# there on a layer below the one that reaches the edge diode then charges
# that gate alone (the strict antenna deck found one at a ratio of 1,315 on
# the top of run 039). Each signal pin gets the gate area of the cell inputs
# that its net reaches inside the level, and the diffusion area of the cell
# outputs and diodes on that net, from the cells', SRAMs' and engines' own
# LEF. The level's own wire between its pin and those cells is not counted
# as a partial metal area.

# Pin antenna areas of the standard cells, as "master/pin" -> {gate diff}
proc cell_antenna_areas {lef} {
  set areas [dict create]
  set file [open $lef]
  set macro ""
  set pin ""
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO { set macro [lindex $words 1] }
      PIN   { set pin [lindex $words 1]; dict set areas $macro/$pin {0.0 0.0} }
      END   { if {[lindex $words 1] eq $pin} { set pin "" } }
      ANTENNAGATEAREA -
      ANTENNADIFFAREA {
        if {$pin eq ""} {
          error "abstract: [lindex $words 0] outside a pin of $macro in $lef"
        }
        lassign [dict get $areas $macro/$pin] gate diff
        if {[lindex $words 0] eq "ANTENNAGATEAREA"} {
          set gate [expr {$gate + [lindex $words 1]}]
        } else {
          set diff [expr {$diff + [lindex $words 1]}]
        }
        dict set areas $macro/$pin [list $gate $diff]
      }
    }
  }
  close $file
  return $areas
}

set cell_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
set cell_areas [cell_antenna_areas $cell_lef]
# A block is the kit's SRAM, or the engine by its own abstract.
set block_lefs {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $block_lefs} {
    lappend block_lefs [$master getName]
    set lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/[$master getName].lef
    if {[$master getName] eq "azp_engine"} {
      set lef $::env(ENGINE_LEF)
    }
    set cell_areas [dict merge $cell_areas [cell_antenna_areas $lef]]
  }
}

# Gate and diffusion area on each signal pin's net inside the level
set pin_areas [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set key [$master getName]/[[$iterm getMTerm] getName]
    if {![dict exists $cell_areas $key]} {
      error "abstract: no LEF pin $key in the cells', SRAMs' or engine's LEF"
    }
    lassign [dict get $cell_areas $key] g d
    set gate [expr {$gate + $g}]
    set diff [expr {$diff + $d}]
  }
  dict set pin_areas [$bterm getName] [list $gate $diff]
}

# Areas left to the level above
# A keep-out is a placement blockage with a routing obstruction of the same
# box on every routing layer: an area that the level leaves empty for the
# level above (the top's, for the chip's process and temperature monitor).
# Each layer's obstruction is cut around it, so that the
# chip can place and route there. The engine has none: its one placement
# blockage keeps cells out of its SRAMs' band, where its wires still run.
proc subtract_box {rects box} {
  lassign $box bx0 by0 bx1 by1
  set kept {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$bx0 >= $x1 || $bx1 <= $x0 || $by0 >= $y1 || $by1 <= $y0} {
      lappend kept $rect
      continue
    }
    set cx0 [expr {max($x0, $bx0)}]
    set cx1 [expr {min($x1, $bx1)}]
    foreach piece [list \
        [list $x0 $y0 $cx0 $y1] [list $cx1 $y0 $x1 $y1] \
        [list $cx0 $y0 $cx1 [expr {max($y0, $by0)}]] [list $cx0 [expr {min($y1, $by1)}] $cx1 $y1]] {
      lassign $piece px0 py0 px1 py1
      if {$px1 > $px0 && $py1 > $py0} {
        lappend kept $piece
      }
    }
  }
  return $kept
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set routing_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    incr routing_layers
  }
}
set open_boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  set layers 0
  foreach obstruction [$block getObstructions] {
    set obox [$obstruction getBBox]
    if {[$obox xMin] == [$box xMin] && [$obox yMin] == [$box yMin] &&
        [$obox xMax] == [$box xMax] && [$obox yMax] == [$box yMax]} {
      incr layers
    }
  }
  if {$layers < $routing_layers} continue
  lappend open_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                           [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# The pins as written, with their areas after the USE line, and each
# layer's obstruction without the open areas
set file [open $::env(VIEW_LEF)]
set lines [split [read $file] "\n"]
close $file
set out {}
set pin ""
set annotated 0
set in_obs 0
set cut 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set in_obs 1
  } elseif {[lindex $words 0] eq "END" && [llength $words] == 1} {
    set in_obs 0
  }
  if {$in_obs && [lindex $words 0] eq "RECT" && [llength $open_boxes] > 0} {
    set obstruction [list [lrange $words 1 4]]
    foreach box $open_boxes {
      set obstruction [subtract_box $obstruction $box]
    }
    foreach rect $obstruction {
      lappend out [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
    }
    incr cut
    continue
  }
  lappend out $line
  if {[lindex $words 0] eq "PIN"} {
    set pin [lindex $words 1]
  } elseif {[lindex $words 0] eq "USE" && $pin ne "" && [dict exists $pin_areas $pin]} {
    lassign [dict get $pin_areas $pin] gate diff
    if {$gate > 0} {
      lappend out "    ANTENNAMODEL OXIDE1 ;"
      lappend out [format "      ANTENNAGATEAREA %.4f ;" $gate]
    }
    if {$diff > 0} {
      lappend out [format "    ANTENNADIFFAREA %.4f ;" $diff]
    }
    incr annotated
    set pin ""
  }
}
if {$annotated != [dict size $pin_areas]} {
  error "abstract: [dict size $pin_areas] signal pins, $annotated annotated in $::env(VIEW_LEF)"
}
set file [open $::env(VIEW_LEF) w]
puts -nonewline $file [join $out "\n"]
close $file
puts "abstract: antenna areas on $annotated signal pins"
puts "abstract: [llength $open_boxes] open areas cut from $cut layer obstructions"
