# ------------------------------------------------------------------------------
# scan_stitch.tcl: scan chains stitched in placement order
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
load_stage $::env(LEVEL_DIR)/3_1_place_gp.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Scan flops by clock domain
# ==============================================================================

# The clock port behind a clock pin, traced back through clock gates,
# buffers and inverters
proc root_clock {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} break
    set next ""
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} { set next $input }
    }
    if {$next eq ""} break
    set net [$next getNet]
  }
  return ""
}

# A chain must not end on the first stage of a synchronizer: scan_out would
# then carry a metastable value into the logic behind the port. The reset
# synchronizer's second stage is held to the same rule, since it is also
# released asynchronously.
proc synchronizer_stage {inst} {
  regexp {(^|[./])stage[12](\\?\[[0-9]+\\?\])?\$} [$inst getName]
}

proc location {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock [root_clock [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan flop [$inst getName] has no clock port behind its clock pin"
  }
  dict lappend domains $clock [list $inst {*}[location $inst]]
}

# ==============================================================================
# Chain order
# ==============================================================================

# Each domain's flops are ordered along a serpentine of strips that run
# away from the scan pins' edge, and the order is cut into chains of equal
# length. Consecutive flops are then neighbours, and each chain covers one
# compact area. The strip width minimizes the serpentine's length for the
# flops' density.
proc pin_edge {name} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set box   [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} { return horizontal }
  return vertical
}

proc serpentine {flops edge} {
  set across [expr {$edge eq "horizontal" ? 1 : 2}]
  set along  [expr {$edge eq "horizontal" ? 2 : 1}]
  set xs {}
  set ys {}
  foreach flop $flops {
    lappend xs [lindex $flop 1]
    lappend ys [lindex $flop 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1.0}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1.0}]
  set strip  [expr {max(10.0, sqrt(3.0 * $width * $height / [llength $flops]))}]
  set low    [tcl::mathfunc::min {*}[expr {$across == 1 ? $xs : $ys}]]

  set keyed {}
  foreach flop $flops {
    set index [expr {int(([lindex $flop $across] - $low) / $strip)}]
    set position [lindex $flop $along]
    if {$index % 2} { set position [expr {-$position}] }
    lappend keyed [list $index $position $flop]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return [list $strip $order]
}

set chains {}
set report_lines {}
foreach {clock numbers} $::env(SCAN_DOMAINS) {
  if {![dict exists $domains $clock]} {
    error "no scan flop is clocked from $clock"
  }
  set flops [dict get $domains $clock]
  set edge  [pin_edge "scan_in\[[lindex $numbers 0]\]"]
  lassign [serpentine $flops $edge] strip order
  lappend report_lines [format "%-10s %6d flops, %d chains, strips of %.1f um" $clock [llength $flops] [llength $numbers] $strip]

  set count [llength $numbers]
  set total [llength $order]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last  [expr {($k + 1) * $total / $count - 1}]
    set chain {}
    foreach flop [lrange $order $first $last] { lappend chain [lindex $flop 0] }

    # The last flop that is no synchronizer stage takes the end.
    set end [expr {[llength $chain] - 1}]
    while {$end >= 0 && [synchronizer_stage [lindex $chain $end]]} { incr end -1 }
    if {$end < 0} {
      error "chain [lindex $numbers $k] holds only synchronizer stages"
    }
    if {$end != [llength $chain] - 1} {
      set moved [lindex $chain $end]
      set chain [concat [lreplace $chain $end $end] [list $moved]]
    }
    dict set chains [lindex $numbers $k] [list $clock $chain]
  }
}

# ==============================================================================
# Stitching
# ==============================================================================

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# The RTL ties the unstitched scan outputs low. The tie cells go, and the
# last flop's output net takes the port.
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old   [$bterm getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        error "$name is driven by [$inst getName], not by a tie cell"
      }
      odb::dbInst_destroy $inst
    }
    $bterm disconnect
    odb::dbNet_destroy $old
  }
  $bterm connect $net
}

set scan_enable [port_net scan_en]
dict for {number entry} $chains {
  lassign $entry clock chain
  set previous [port_net "scan_in\[$number\]"]
  foreach inst $chain {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }
  drive_port "scan_out\[$number\]" $previous
}

# ==============================================================================
# Report
# ==============================================================================

set report [open $::env(LEVEL_DIR)/reports/scan_chains.rpt w]
puts $report "$::env(LEVEL) scan chains, stitched at global placement"
puts $report ""
foreach line $report_lines { puts $report $line }
puts $report ""
puts $report [format "%-6s %-10s %7s %12s  %s" chain clock flops length_um "last flop"]
dict for {number entry} $chains {
  lassign $entry clock chain
  set length 0.0
  lassign [location [lindex $chain 0]] x0 y0
  foreach inst [lrange $chain 1 end] {
    lassign [location $inst] x y
    set length [expr {$length + abs($x - $x0) + abs($y - $y0)}]
    set x0 $x
    set y0 $y
  }
  puts $report [format "%-6d %-10s %7d %12.0f  %s" $number $clock [llength $chain] $length [[lindex $chain end] getName]]
}
close $report
puts [exec cat $::env(LEVEL_DIR)/reports/scan_chains.rpt]

write_db $::env(LEVEL_DIR)/3_2_scan_chains.odb
