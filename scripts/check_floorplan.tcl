# ------------------------------------------------------------------------------
# check_floorplan.tcl: placed layouts against the floorplan and scan targets
# ------------------------------------------------------------------------------

set failures 0

proc result {ok item detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-32s %s" $item $detail]
  } else {
    puts [format "FAIL  %-32s %s" $item $detail]
    incr failures
  }
}

proc microns {value} {
  expr {double($value) / [$::block getDbUnitsPerMicron]}
}

# Each level is read into a database of its own.
proc load_level {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set ::block [[$db getChip] getBlock]
  return $::block
}

proc area {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# Die edge that a pin lies on
proc pin_edge {bterm} {
  set die [$::block getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

proc pin_layer {bterm} {
  set pin [lindex [$bterm getBPins] 0]
  return [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
}

set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Signal wires stay on Metal1 to Metal5, and the grid on its planned layers.
proc check_layers {level supply_layers} {
  set found {}
  foreach net [$::block getNets] {
    set special [expr {[$net getSigType] in {POWER GROUND}}]
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} { dict set found $special [[$box getTechLayer] getName] 1 }
      }
    }
    if {[$net getWire] ne "NULL"} { dict set found routed 1 }
  }
  # Placed layouts have no signal wires, so the router's layer setting stands
  # for them. A routed one is judged by the layers of the NETS section of the
  # DEF that the final stage writes beside it.
  if {[dict exists $found routed]} {
    set def [file rootname $::env([string toupper $level]_ODB)].def
    if {![file exists $def]} {
      result 0 "$level routing layer" "the database is routed and $def is missing"
    } else {
      set used [exec awk {/^NETS /{inside = 1} /^END NETS/{inside = 0} inside} $def \
        | grep -oE {(ROUTED|NEW) [A-Za-z0-9]+} | awk {{print $2}} | sort -u]
      set above {}
      foreach layer $used { if {$layer ni $::signal_layers} { lappend above $layer } }
      result [expr {[llength $used] && ![llength $above]}] "$level routing layer" \
        "signal wires on [join $used {, }], Metal1 to Metal5 planned"
    }
  } else {
    result [expr {$::env(MAX_ROUTING_LAYER) eq "Metal5"}] "$level routing layer" \
      "signal routing up to $::env(MAX_ROUTING_LAYER), Metal5 planned"
  }
  set supply [expr {[dict exists $found 1] ? [dict keys [dict get $found 1]] : {}}]
  set bad {}
  foreach layer $supply { if {$layer ni $supply_layers} { lappend bad $layer } }
  result [expr {[llength $supply] && ![llength $bad]}] "$level grid layers" \
    "grid on [lsort $supply], planned [join $supply_layers {, }]"
}

# ==============================================================================
# Scan chains
# ==============================================================================

# Buffers and delay cells pass a chain on unchanged.
proc passes_chain {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match sg13g2_buf* $name] || [string match sg13g2_dly* $name]}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The clock port behind a register's clock pin, through the tree's buffers,
# inverters and clock gates
proc root_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set next "NULL"
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} { set next [$input getNet] }
    }
    set net $next
  }
  return ""
}

proc synchronizer_stage {inst} {
  regexp {(^|[./])stage[12](\\?\[[0-9]+\\?\])?\$} [$inst getName]
}

# Chain loads that a net reaches through buffers: scan inputs of flops and
# macros, and scan output ports
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
          lappend found [list flop $inst]
        } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
          lappend found [list macro "[$inst getName]/$pin"]
        } elseif {[passes_chain $inst]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Follows a chain from its scan input: {end flops}, where end is the scan
# output port, a macro pin, or an error.
proc trace_chain {bterm} {
  set flops {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      return [list "[llength $loads] chain loads after [llength $flops] flops" $flops]
    }
    lassign [lindex $loads 0] kind object
    if {$kind ne "flop"} {
      return [list $object $flops]
    }
    if {[llength $flops] > 100000} {
      return [list "loop" $flops]
    }
    lappend flops $object
    set net [[$object findITerm Q] getNet]
  }
  return [list "open after [llength $flops] flops" $flops]
}

# The macro output pin behind a port, through buffers and the clamp gate
proc macro_source {bterm} {
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      set driver [driver_of $net]
      if {$driver eq ""} continue
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock]} {
        return "[$inst getName]/[[$driver getMTerm] getName]"
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
      }
    }
    set nets $next
  }
  return ""
}

# Each chain runs from scan_in[n] to scan_out[n] inside one clock domain and
# ends on no synchronizer stage. A chain through a macro counts with the
# macro's own chain of that pin. Balance is judged among the chains of one
# level and one clock domain: the top's ring_clk domain holds a single chain.
proc check_chains {level expected {macro_chains {}}} {
  if {!$::env(SCAN_STITCHED)} {
    puts [format "NOTE  %-32s %s" "$level scan chains" \
      "not checked: scan chains are not stitched yet, so their count is not judged"]
    return {}
  }
  set lengths {}
  set domains {}
  set faults {}
  set through 0
  foreach bterm [$::block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> number]} continue
    if {[$bterm getNet] eq "NULL"} {
      lappend faults "scan_in\[$number\] is open"
      continue
    }
    lassign [trace_chain $bterm] end flops
    if {![llength $flops]} {
      if {[regexp {^(u_engine[0-9]+)/scan_in\[([0-9]+)\]$} $end -> macro pin]} {
        set output [$::block findBTerm "scan_out\[$number\]"]
        set source [expr {$output eq "NULL" ? "" : [macro_source $output]}]
        if {$source ne "$macro/scan_out\[$pin\]"} {
          lappend faults "scan_out\[$number\] comes from '$source', not from $macro/scan_out\[$pin\]"
        } elseif {![dict exists $macro_chains $pin]} {
          lappend faults "chain $number passes $macro chain $pin, which was not found"
        } else {
          dict set lengths $number [dict get $macro_chains $pin]
          incr through
        }
      } else {
        lappend faults "scan_in\[$number\] reaches $end"
      }
      continue
    }
    if {$end ne "scan_out\[$number\]"} {
      lappend faults "chain $number ends at $end"
      continue
    }
    set clocks {}
    foreach inst $flops { dict incr clocks [root_clock $inst] }
    if {[dict size $clocks] != 1} {
      lappend faults "chain $number mixes clocks $clocks"
      continue
    }
    if {[synchronizer_stage [lindex $flops end]]} {
      lappend faults "chain $number ends on synchronizer stage [[lindex $flops end] getName]"
    }
    dict set lengths $number [llength $flops]
    dict lappend domains [lindex [dict keys $clocks] 0] $number
  }

  result [expr {[dict size $lengths] == $expected && ![llength $faults]}] "$level scan chains" \
    [expr {[llength $faults] ? [lrange $faults 0 4] : "[dict size $lengths] complete ($through through macros), $expected expected"}]

  set unbalanced {}
  set spread {}
  dict for {clock numbers} $domains {
    set sizes {}
    foreach number $numbers { lappend sizes [dict get $lengths $number] }
    set mean [expr {double([tcl::mathop::+ {*}$sizes]) / [llength $sizes]}]
    foreach number $numbers size $sizes {
      if {abs($size - $mean) > 0.1 * $mean} { lappend unbalanced "$number ($size against $mean)" }
    }
    lappend spread [format "%s %d to %d" $clock [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes]]
  }
  result [expr {[dict size $domains] && ![llength $unbalanced]}] "$level scan balance" \
    [expr {[llength $unbalanced] ? "beyond 10% of the domain's mean: $unbalanced" : "within 10% of the mean in each domain: [join $spread {, }]"}]

  set own {}
  dict for {clock numbers} $domains {
    foreach number $numbers { lappend own [dict get $lengths $number] }
  }
  if {[llength $own]} {
    set mean [expr {double([tcl::mathop::+ {*}$own]) / [llength $own]}]
    puts [format "NOTE  %-32s %s" "$level chain lengths" \
      [format "own chains %s, mean %.0f; shortest %.0f%% and longest %.0f%% of the mean" [join $own /] $mean \
        [expr {100.0 * [tcl::mathfunc::min {*}$own] / $mean}] [expr {100.0 * [tcl::mathfunc::max {*}$own] / $mean}]]]
  }

  # Chains by the number of their macro pins, for the level above
  set by_pin {}
  dict for {number size} $lengths { dict set by_pin $number $size }
  return $by_pin
}

foreach key {ENGINE_ODB TOP_ODB} {
  if {![file exists $::env($key)]} {
    result 0 "database" "$::env($key) is missing"
  }
}
if {$failures} {
  exit 1
}

# ==============================================================================
# Engine
# ==============================================================================

set block [load_level $::env(ENGINE_ODB)]
set die   [$block getDieArea]
set core  [$block getCoreArea]
puts "Engine: $::env(ENGINE_ODB)"

# utilization
set cells 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cells [expr {$cells + [area $master]}]
  }
}
set macro_area 0.0
foreach inst $macros { set macro_area [expr {$macro_area + [area [$inst getMaster]]}] }
# A database from before repair is judged with the flow's repair growth, the
# allowance that the floorplan sized the core with.
set growth      $::env(CELL_GROWTH)
set core_area   [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cells * $growth + $macro_area) / $core_area}]
result [expr {abs($utilization - $::env(UTILIZATION)) <= $::env(UTIL_TOLERANCE)}] "engine utilization" \
  [format "%.1f %% (standard cells times %.2f and SRAMs over core), target %s +- %s points" \
    $utilization $growth $::env(UTILIZATION) $::env(UTIL_TOLERANCE)]

# store SRAMs
result [expr {[llength $macros] == 2}] "engine SRAM count" "[llength $macros] found, 2 expected"
foreach inst $macros {
  set box [$inst getBBox]
  set north_gap [microns [expr {[$core yMax] - [$box yMax]}]]
  result [expr {[$inst getOrient] eq "R0"}] "engine SRAM orientation" \
    "[$inst getName] is [$inst getOrient]; R0 puts its pins toward the logic"
  result [expr {$north_gap < 25.0}] "engine SRAM at north edge" \
    [format "%s is %.1f um below the core's north edge" [$inst getName] $north_gap]
}

# pins
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set edge [pin_edge $bterm]
  set x    [[[lindex [$bterm getBPins] 0] getBBox] xCenter]
  set half [expr {$x < $middle ? "west" : "east"}]
  set want [expr {[$bterm getIoType] eq "INPUT" ? "west" : "east"}]
  if {$edge ne "south" || $half ne $want || [pin_layer $bterm] ni $signal_layers} {
    lappend misplaced "[$bterm getName] ($edge edge, $half half, [pin_layer $bterm])"
  }
}
result [expr {![llength $misplaced]}] "engine signal pins" \
  [expr {[llength $misplaced] ? "misplaced: [lrange $misplaced 0 9]" : "south edge, inputs west, outputs east, Metal1 to Metal5"}]

set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
  }
}
set supply_layers [lsort -unique $supply_layers]
result [expr {$supply_layers eq "TopMetal1"}] "engine supply pins" "on $supply_layers"

check_layers "engine" {Metal1 Metal5 TopMetal1}

set engine_chains [check_chains engine 4]

# ==============================================================================
# Top
# ==============================================================================

set block [load_level $::env(TOP_ODB)]
set die   [$block getDieArea]
puts "Top: $::env(TOP_ODB)"

set width  [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {max($width, $height) / min($width, $height)}]
result [expr {$aspect <= 1.3}] "top aspect" [format "%.0f x %.0f um, %.3f:1" $width $height $aspect]

# keep-out
set intruders {}
set unplaced   0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  if {[microns [$box xMin]] < 200.0 && [microns [$box yMin]] < 200.0} { lappend intruders [$inst getName] }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[microns [$box xMin]] < 200.0 && [microns [$box yMin]] < 200.0} { lappend intruders [$net getName] }
    }
  }
}
result [expr {!$unplaced}] "top placement" "$unplaced instances not placed"
result [expr {![llength $intruders]}] "top keep-out" \
  [expr {[llength $intruders] ? "occupied by [lrange [lsort -unique $intruders] 0 9]" : "200 x 200 um at the southwest corner is empty"}]

# engines
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "azp_engine"} { lappend engines $inst }
}
result [expr {[llength $engines] == 4}] "top engine count" "[llength $engines] found"
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set columns {}
foreach inst $engines {
  set box  [$inst getBBox]
  set row  [expr {([$box yMin] + [$box yMax]) / 2 > $middle_y ? "north" : "south"}]
  set want [expr {$row eq "north" ? "R0" : "MX"}]
  result [expr {[$inst getOrient] eq $want}] "top engine orientation" \
    "[$inst getName] in the $row row is [$inst getOrient], $want faces its pins to the spine"
  lappend columns [list [$box xMin] [$box xMax]]
}
set columns [lsort -unique -integer -index 0 $columns]
if {[llength $columns] == 2} {
  set channel [microns [expr {[lindex $columns 1 0] - [lindex $columns 0 1]}]]
  result [expr {$channel <= 40.0}] "top column channel" [format "%.1f um, at most 40" $channel]
} else {
  result 0 "top column channel" "engines are not in two columns"
}

# pins
set sides {
  west  {in_* clk rst_n scan_en scan_mode scan_in* scan_out*}
  east  {out_* az_*}
  north {ring_*}
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set want ""
  dict for {side patterns} $sides {
    foreach pattern $patterns { if {[string match $pattern $name]} { set want $side } }
  }
  if {[pin_edge $bterm] ne $want || [pin_layer $bterm] ni $signal_layers} {
    lappend misplaced "$name ([pin_edge $bterm], [pin_layer $bterm])"
  }
}
result [expr {![llength $misplaced]}] "top signal pins" \
  [expr {[llength $misplaced] ? "misplaced: [lrange $misplaced 0 9]" : "west, east and north as planned, Metal1 to Metal5"}]

set taps {}
set bad_taps {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    dict incr taps [[$bterm getNet] getName]
    set box [$pin getBBox]
    set die [$block getDieArea]
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    if {([$box yMin] != [$die yMin] && [$box yMax] != [$die yMax]) || $layer ne "TopMetal2"} {
      lappend bad_taps [$bterm getName]
    }
  }
}
set want_taps {VDD_AO 5 VDD_AZ 5 VSS 10}
set counts_ok 1
dict for {net count} $want_taps {
  if {![dict exists $taps $net] || [dict get $taps $net] != $count} { set counts_ok 0 }
}
result [expr {$counts_ok && ![llength $bad_taps]}] "top supply taps" \
  "counts $taps (VDD_AO 5, VDD_AZ 5, VSS 10 wanted), off edge or layer: [llength $bad_taps]"

check_layers "top" {Metal1 Metal5 TopMetal1 TopMetal2}
check_chains top 20 $engine_chains

if {$failures} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
