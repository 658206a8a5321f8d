# ------------------------------------------------------------------------------
# clock_report.tcl: insertion delay, skew and port-register skew
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
load_stage $::env(LEVEL_DIR)/$::env(STAGE_IN).odb

# ==============================================================================
# Latency at every clock pin
# ==============================================================================

# A hardened block's registers sit behind its clock pin by the insertion
# delay of its timing view (max_clock_tree_path, rising).
proc view_insertion {master corner} {
  set file [file join $::env(ENGINE_VIEWS) ${master}_$corner.lib]
  if {![file exists $file]} { return "" }
  set text [read [set channel [open $file]]]
  close $channel
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)} $text -> value]} {
    return ""
  }
  return $value
}

# {clock {corner {pin latency}}} from the propagated arrivals, midway between
# early and late, with the view's insertion delay added at hardened blocks.
# ::clock_arrival comes with the constraints' port budgets.
set block [ord::get_db_block]
set unit [sta::time_sta_ui 1.0]
set latency {}
set kinds {}
dict for {clock pins} [::clock_arrival::latencies {}] {
  dict for {pin corners} $pins {
    set name   [get_full_name $pin]
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    set kind   register
    if {[$master isBlock]} {
      set kind [expr {[string match RM_* [$master getName]] ? "sram" : "block"}]
    }
    dict set kinds $name $kind
    dict for {corner time} $corners {
      set time [expr {$time * $unit}]
      if {$kind eq "block"} {
        set view [view_insertion [$master getName] $corner]
        if {$view eq ""} {
          error "no insertion delay in the $corner view of [$master getName]"
        }
        set time [expr {$time + $view}]
      }
      dict set latency $clock $corner $name $time
    }
  }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ==============================================================================
# Registers on port paths
# ==============================================================================

# Ports held by case analysis and inputs without a clock are left out.
with_output_to_variable unclocked { check_setup -no_input_delay -verbose }
set skipped {}
foreach line [split $unclocked \n] {
  if {[string match " *" $line]} { lappend skipped [string trim $line] }
}
set port_registers {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set pin  [sta::get_port_pin $port]
  if {$name in $skipped || [sta::pin_sim_logic_value $pin] in {0 1}} continue
  foreach endpoint [get_fanout -from $port -endpoints_only -flat] {
    dict set port_registers [get_full_name [$endpoint instance]] 1
  }
}
foreach port [all_outputs] {
  foreach startpoint [get_fanin -to $port -startpoints_only -flat] {
    if {[$startpoint is_top_level_port]} continue
    dict set port_registers [get_full_name [$startpoint instance]] 1
  }
}

# ==============================================================================
# Report
# ==============================================================================

set report_file $::env(LEVEL_DIR)/reports/$::env(STAGE_IN)_clocks.rpt
set report [open $report_file w]
puts $report "$::env(LEVEL) clock latency at $::env(STAGE_IN), estimated placement parasitics"
puts $report "Latency is midway between early and late arrival, in ns; block pins add the view's max_clock_tree_path."
puts $report ""
puts $report [format "%-10s %-6s %-9s %6s %8s %8s %8s %8s" clock corner sinks count min mean max spread]
dict for {clock corners} $latency {
  dict for {corner pins} $corners {
    set groups {}
    dict for {name time} $pins { dict lappend groups [dict get $kinds $name] $time }
    foreach kind {register sram block} {
      if {![dict exists $groups $kind]} continue
      set times [dict get $groups $kind]
      set low  [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts $report [format "%-10s %-6s %-9s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner $kind [llength $times] \
        $low [mean $times] $high [expr {$high - $low}]]
    }
  }
}
puts $report ""

# Port registers are judged against the mean of the clock's registers, as
# the port budgets are.
set has_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set has_macros 1 }
}
puts $report [format "%-10s %-6s %6s %10s %10s %10s  %s" clock corner ports mean worst_off limit worst_register]
dict for {clock corners} $latency {
  set period [get_property [get_clocks $clock] period]
  set limit  [expr {$has_macros ? max(0.03 * $period, 0.5) : max(0.02 * $period, 0.3)}]
  dict for {corner pins} $corners {
    set registers {}
    dict for {name time} $pins {
      if {[dict get $kinds $name] eq "register"} { lappend registers $time }
    }
    set center [mean $registers]
    set worst 0.0
    set worst_name ""
    set count 0
    dict for {name time} $pins {
      regsub {/[^/]+$} $name {} owner
      if {![dict exists $port_registers $owner]} continue
      incr count
      if {abs($time - $center) > abs($worst)} {
        set worst [expr {$time - $center}]
        set worst_name $name
      }
    }
    puts $report [format "%-10s %-6s %6d %10.3f %10.3f %10.3f  %s" $clock $corner $count $center $worst $limit $worst_name]
  }
}
puts $report ""
close $report

report_clock_skew -setup -digits 3 >> $report_file
report_clock_skew -hold -digits 3 >> $report_file
puts [exec cat $report_file]
