# ------------------------------------------------------------------------------
# stage_checks.tcl: constraints, macros and supplies of a placed stage
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set failures 0

proc result {ok item detail} {
  global failures
  puts [format "%s  %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} { incr failures }
}

# Messages of the constraint reader are kept, so that a constraint whose
# object query matches nothing is caught.
utl::teeStringBegin
load_stage $::env(LEVEL_DIR)/$::env(STAGE_IN).odb
set messages [utl::teeStringEnd]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Constraints
# ==============================================================================

set unmatched [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*(?:not found|no valid objects).*$} $messages]
result [expr {![llength $unmatched]}] "constraint objects" \
  [expr {[llength $unmatched] ? [lrange $unmatched 0 4] : "every object query of [llength $::env(SDC_FILES)] files matches"}]

# Scan pins stay unconnected until the chains are stitched, and pins held by
# case analysis are timed in another mode. Inputs without a clock (power
# good, resets) are bounded by set_max_delay, which OpenSTA does not count as
# a constraint at their first register.
with_output_to_variable unclocked { check_setup -no_input_delay -verbose }
set async_ports {}
foreach line [split $unclocked \n] {
  if {[string match " *" $line]} { lappend async_ports [get_ports [string trim $line]] }
}
set async_endpoints {}
if {[llength $async_ports]} {
  foreach pin [sta::get_fanout -from $async_ports -endpoints_only -flat] {
    dict set async_endpoints [get_full_name $pin] 1
  }
}
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
set open {}
set unstitched 0
set held 0
set bounded 0
foreach line [split $unconstrained \n] {
  if {![string match " *" $line]} continue
  set name [string trim $line]
  set pin  [lindex [get_pins -quiet $name] 0]
  if {$pin ne "" && [regexp {/SC[DE]$} $name] && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
    incr unstitched
  } elseif {$pin ne "" && [sta::pin_sim_logic_value $pin] in {0 1}} {
    incr held
  } elseif {[dict exists $async_endpoints $name]} {
    incr bounded
  } else {
    lappend open $name
  }
}
result [expr {![llength $open]}] "constrained endpoints" \
  [format "%d unconstrained%s (%d unstitched scan pins, %d held constant, %d behind asynchronous inputs)" \
    [llength $open] [expr {[llength $open] ? ": [lrange $open 0 4]" : ""}] $unstitched $held $bounded]
set async_names {}
foreach port $async_ports { lappend async_names [get_full_name $port] }
puts [format "NOTE  %-28s %s" "asynchronous inputs" [expr {[llength $async_names] ? [lsort $async_names] : "none"}]]

# ==============================================================================
# Macros
# ==============================================================================

# Each macro is fixed inside the core, on the manufacturing grid, and clear
# of every other macro.
set grid   [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set misplaced {}
foreach inst $macros {
  set box [$inst getBBox]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && \
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set clear 1
  foreach other $macros {
    if {$other eq $inst} continue
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      set clear 0
    }
  }
  if {!($fixed && $inside && $on_grid && $clear)} {
    lappend misplaced "[$inst getName] (fixed $fixed, inside $inside, on grid $on_grid, clear $clear)"
  }
}
result [expr {[llength $macros] && ![llength $misplaced]}] "macros" \
  [expr {[llength $misplaced] ? $misplaced : "[llength $macros] fixed in the core, on the grid, without overlap"}]

# A legalized copy of the placement must pass the placement check with the
# macros in it. The stage database is not written back.
detailed_placement
utl::teeStringBegin
set legal [expr {![catch {check_placement -verbose}]}]
set placement_messages [utl::teeStringEnd]
result $legal "legal placement" \
  [expr {$legal ? "check_placement passes after legalization" : [lrange [split $placement_messages \n] 0 4]}]

# ==============================================================================
# Supplies
# ==============================================================================

# Every supply pin is on a supply net of its kind, and every supply net's
# grid reaches its cells.
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {![llength $loose]}] "supply pins" \
  [expr {[llength $loose] ? "[llength $loose] unconnected: [lrange $loose 0 4]" : "every supply pin is on a supply net of its kind"}]

foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
  set ok [expr {![catch {check_power_grid -net [$net getName]} message]}]
  result $ok "grid [$net getName]" [expr {$ok ? "every shape and cell reaches the grid" : $message}]
}

if {$failures} {
  error "$failures stage checks failed on $::env(STAGE_IN)"
}
puts "Stage checks on $::env(STAGE_IN): all passed"
