# ------------------------------------------------------------------------------
# abstract.tcl: engine LEF abstract for the top
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
load_stage $::env(LEVEL_DIR)/$::env(STAGE_IN).odb

write_abstract_lef -bloat_occupied_layers $::env(ENGINE_LEF)

# Antenna areas on the engine's pins
# write_abstract_lef gives the pins no antenna areas, so the top's antenna
# check and repair cannot see an engine input's gates: a long top wire on a
# layer below the one that reaches the edge diode then charges that gate
# alone (the strict antenna deck found one at a ratio of 1,315 on the top of
# run 039). Each signal pin gets the gate area of the cell inputs that its
# net reaches inside the engine, and the diffusion area of the cell outputs
# and diodes on that net, from the cells' and SRAMs' own LEF. The engine's own wire
# between its pin and those cells is not counted as a partial metal area.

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
set sram_lefs {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $sram_lefs} {
    lappend sram_lefs [$master getName]
    set lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/[$master getName].lef
    set cell_areas [dict merge $cell_areas [cell_antenna_areas $lef]]
  }
}

# Gate and diffusion area on each signal pin's net inside the engine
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
      error "abstract: no LEF pin $key in the cells' or the SRAMs' LEF"
    }
    lassign [dict get $cell_areas $key] g d
    set gate [expr {$gate + $g}]
    set diff [expr {$diff + $d}]
  }
  dict set pin_areas [$bterm getName] [list $gate $diff]
}

# The pins as written, with their areas after the USE line
set file [open $::env(ENGINE_LEF)]
set lines [split [read $file] "\n"]
close $file
set out {}
set pin ""
set annotated 0
foreach line $lines {
  lappend out $line
  set words [regexp -all -inline {\S+} $line]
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
  error "abstract: [dict size $pin_areas] signal pins, $annotated annotated in $::env(ENGINE_LEF)"
}
set file [open $::env(ENGINE_LEF) w]
puts -nonewline $file [join $out "\n"]
close $file
puts "abstract: antenna areas on $annotated signal pins"
