# ------------------------------------------------------------------------------
# handoff_read_abstract.tcl: LEF and Liberty views read back
# ------------------------------------------------------------------------------

set level $::env(LEVEL)
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "handoff: FAULT $text"
}

# LEF
read_lef $::env(TECH_LEF)
read_lef $::env(HANDOFF_LEF)
set library [lindex [[ord::get_db] getLibs] end]
set macros [$library getMasters]
set lef_pins {}
set signal_pins 0
set supply_pins 0
set unshaped 0
foreach macro $macros {
  foreach pin [$macro getMTerms] {
    if {[$macro getName] eq $level} {
      lappend lef_pins [$pin getName]
    }
    if {[$pin getSigType] in {POWER GROUND}} {
      incr supply_pins
    } else {
      incr signal_pins
    }
    if {![llength [$pin getMPins]]} {
      incr unshaped
    }
  }
}
puts "handoff: LEF macros [llength $macros], signal pins $signal_pins, supply pins $supply_pins, pins without shapes $unshaped"
if {[llength $macros] != 1 || [[lindex $macros 0] getName] ne $level} {
  fault "LEF holds [llength $macros] macros, not $level alone"
}
if {$unshaped} {
  fault "$unshaped LEF pins without shapes"
}

# Liberty
# Every corner must give the same pins and arcs, and its pins must be the
# LEF's, supply pins included.
define_corners {*}$::env(CORNERS)
set corner_arcs {}
foreach corner $::env(CORNERS) {
  read_liberty -corner $corner $::env(HANDOFF_LIB_$corner)
  set cells [get_lib_cells -quiet ${level}_$corner/*]
  if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne $level} {
    fault "Liberty $corner cells are ([lmap cell $cells {get_name $cell}]), not $level alone"
    continue
  }
  set cell [lindex $cells 0]
  set pins {}
  set buses 0
  foreach port [get_lib_pins -of_objects $cell] {
    if {[$port is_bus]} {
      incr buses
    } else {
      lappend pins [get_name $port]
    }
  }
  set roles {}
  set arcs 0
  foreach arc_set [$cell timing_arc_sets] {
    dict incr roles [$arc_set role]
    incr arcs [llength [$arc_set timing_arcs]]
  }
  set arc_sets [llength [$cell timing_arc_sets]]
  puts "handoff: Liberty $corner pins [llength $pins] ($buses buses), arc sets $arc_sets, arcs $arcs"
  puts "handoff: Liberty $corner arc sets by role: $roles"
  lappend corner_arcs "$arc_sets $arcs"
  if {!$arcs} {
    fault "Liberty $corner has no timing arcs"
  }
  set missing [lmap pin $lef_pins { if {$pin in $pins} continue; set pin }]
  set extra [lmap pin $pins { if {$pin in $lef_pins} continue; set pin }]
  if {[llength $missing] || [llength $extra]} {
    fault "Liberty $corner pins differ from the LEF's: [llength $missing] missing ([lrange $missing 0 4]), [llength $extra] extra ([lrange $extra 0 4])"
  }
}
if {[llength [lsort -unique $corner_arcs]] > 1} {
  fault "corners differ in arc sets and arcs: $corner_arcs"
}

if {[llength $faults]} {
  puts "HANDOFF READ FAIL $::env(HANDOFF_READ): [join $faults {; }]"
  exit 1
}
puts "HANDOFF READ PASS $::env(HANDOFF_READ)"
