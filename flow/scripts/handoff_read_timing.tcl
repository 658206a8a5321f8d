# ------------------------------------------------------------------------------
# handoff_read_timing.tcl: netlist with a SPEF or an SDC read back
# ------------------------------------------------------------------------------

set level $::env(LEVEL)
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "handoff: FAULT $text"
}

proc verdict {} {
  if {[llength $::faults]} {
    puts "HANDOFF READ FAIL $::env(HANDOFF_READ): [join $::faults {; }]"
    exit 1
  }
  puts "HANDOFF READ PASS $::env(HANDOFF_READ)"
}

# Report text of the commands in body, each warning of which is a fault
proc read_back {what body} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$code} {
    fault "$what: $message"
  }
  set warnings [regexp -all -line {^Warning} $text]
  if {$warnings} {
    fault "$what: $warnings warnings"
  }
  return $text
}

# ==============================================================================
# Netlist on the Liberty views
# ==============================================================================

foreach library $::env(HANDOFF_LIBERTY) {
  read_back "Liberty [file tail $library]" { read_liberty $library }
}
read_back "netlist" { read_verilog $::env(HANDOFF_NETLIST) }
read_back "link" { link_design $level }

set instances [get_cells *]
set unresolved {}
foreach instance $instances {
  if {[get_property $instance liberty_cell] in {"" NULL}} {
    lappend unresolved [get_full_name $instance]
  }
}
puts "handoff: netlist instances [llength $instances], ports [llength [get_ports *]], unresolved cells [llength $unresolved]"
if {[llength $unresolved]} {
  fault "[llength $unresolved] cells without a Liberty view ([lrange $unresolved 0 4])"
}

# ==============================================================================
# Parasitics
# ==============================================================================

# A driver without a load, such as a dummy load of the clock tree, has no
# wire to extract and is only counted. Every other driver's net must be
# annotated in full.
if {[info exists ::env(HANDOFF_SPEF)]} {
  set text [read_back "SPEF" { read_spef $::env(HANDOFF_SPEF) }]
  set unknown [regexp -all -line {not found} $text]
  set annotation [read_back "annotation" { report_parasitic_annotation -report_unannotated }]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fault "no parasitic annotation summary"
    verdict
  }
  set unannotated {}
  set unloaded 0
  set section ""
  set names 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> section]} continue
    if {![regexp {^ (\S+)$} $line -> name]} {
      if {[string trim $line] ne ""} {
        fault "annotation line not understood: $line"
      }
      continue
    }
    incr names
    set pin [get_pins -quiet $name]
    set net NULL
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set pin [get_ports -quiet $name]
      set net [get_nets -quiet $name]
    }
    if {![llength $pin]} {
      fault "annotation report names $name, which is not in the netlist"
      continue
    }
    set loads 0
    if {$net ni {"" NULL}} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    }
    if {$section eq "" && $loads == 0} {
      incr unloaded
    } else {
      lappend unannotated [get_full_name $pin]
    }
  }
  if {$names != $listed + $partial} {
    fault "annotation report lists $names drivers against its count of [expr {$listed + $partial}]"
  }
  puts "handoff: SPEF names not found $unknown, unannotated nets [llength $unannotated], partially annotated $partial, drivers without a load $unloaded"
  if {[llength $unannotated]} {
    fault "[llength $unannotated] loaded nets unannotated or partially annotated ([lrange $unannotated 0 4])"
  }
}

# ==============================================================================
# Constraints
# ==============================================================================

# OpenSTA lists an input without set_input_delay, and an endpoint that only
# such an input reaches, although a set_max_delay from it is timed. Those
# count as constrained where a path with a required time starts or ends
# there. Any other finding of check_setup is a fault.
if {[info exists ::env(HANDOFF_SDC)]} {
  set text [read_back "SDC" { read_sdc $::env(HANDOFF_SDC) }]
  set unmatched [regexp -all -line {not found} $text]
  puts "handoff: SDC clocks [llength [all_clocks]], unmatched objects $unmatched"

  sta::redirect_string_begin
  set code [catch { check_setup -verbose } message]
  set setup [sta::redirect_string_end]
  puts -nonewline $setup
  if {$code} {
    fault "check_setup: $message"
  }
  set bounded 0
  set findings 0
  set kind ""
  foreach line [split $setup \n] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} {
      if {![regexp {input ports? missing set_input_delay|unconstrained endpoints?} $kind]} {
        incr findings
        puts "handoff: check_setup: $kind"
      }
      continue
    }
    if {![regexp {^  (\S+)$} $line -> name]} {
      if {[string trim $line] ne ""} {
        fault "check_setup line not understood: $line"
      }
      continue
    }
    if {[regexp {input ports? missing set_input_delay} $kind]} {
      set paths [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 1]
    } elseif {[regexp {unconstrained endpoints?} $kind]} {
      set endpoint [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
      set paths [find_timing_paths -to $endpoint -path_delay max -group_path_count 1]
    } else {
      incr findings
      puts "handoff: check_setup: $kind: $name"
      continue
    }
    if {[llength $paths] && [get_property [lindex $paths 0] slack] ne "INF"} {
      incr bounded
      puts "handoff: bounded by set_max_delay only: $name"
    } else {
      incr findings
      puts "handoff: check_setup: $kind: $name"
    }
  }
  puts "handoff: check_setup findings $findings, bounded by set_max_delay only $bounded"
  if {$findings} {
    fault "check_setup is not clean"
  }
}

verdict
