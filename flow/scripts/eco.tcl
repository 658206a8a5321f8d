# ------------------------------------------------------------------------------
# eco.tcl: timing repair on the routed database
# ------------------------------------------------------------------------------

# The stage loads without the placement estimate that load_stage makes once
# the tree is built: with it in place, the extracted parasitics left the
# estimator inconsistent in repair (EST-0104).
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
source [file join [file dirname [info script]] bus_names.tcl]
source [file join [file dirname [info script]] load.tcl]
read_db $::env(LEVEL_DIR)/$::env(ECO_IN).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}

set block   [ord::get_db_block]
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports

# Parasitics of the routed wires come from the extraction stage, at RC max
# for the slow corner and RC min for the fast one.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(LEVEL_DIR)/$::env(ECO_IN)_$corner.spef
}

proc slack_line {label} {
  set line $label
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
      append line [format "  %s %s %7.3f" $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack]
    }
  }
  return $line
}
set antenna_nets [check_antennas -report_file $reports/$::env(ECO_OUT)_antenna_before.rpt]
proc electrical_line {antenna_nets} {
  return [format "  slew %d  capacitance %d  antenna nets %d" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] $antenna_nets]
}
set before "[slack_line {before ECO:}][electrical_line $antenna_nets]"
puts $before

# ==============================================================================
# Drivers sized for the fill's load
# ==============================================================================

# The density fill stands in the GDS alone, so the parasitics here miss its
# load. Taken as grounded, it raised the nets over 100 fF by a median of 19%
# and up to 56% (run 053), and the delay that it adds grows with the
# driver's resistance. Between them, the engine's drive-1 cell_valid
# register and its drive-1 clamp at the top lost 0.45 ns on a 0.26 and a
# 0.25 pF net. So each drive-1 cell on a net over ECO_WEAK_DRIVER_LOAD_FF at
# the slow corner goes to the kit's drive-2 cell of the same function, and a
# sg13g2_buf_1 to ECO_WEAK_BUFFER, whatever its slack: a drive-1 cell left
# on a slack-rich path ended over its capacitance limit with the fill
# (run 058). Small buffers on paths under ECO_UPSIZE_MARGIN go to
# ECO_PATH_BUFFER where their net holds more than ECO_WEAK_DRIVER_LOAD_FF,
# and to ECO_WEAK_BUFFER elsewhere, each only where that is the larger
# buffer: the engine's reset tree into a clock gate's enable, nine buffers
# deep, lost 0.12 ns with the fill, most of it behind its root buffer, a
# sg13g2_buf_2 on 0.27 pF (run 057).
# repair_timing would not find them, since it judges the nets that it
# changes by a placement estimate, which showed the engine's phase lookup
# met while it stayed 0.23 ns short at RC max.
# The last round of each level leaves this out and acts only on
# violations, so that it ends clean when the round before did.
set fill_sizing $::env(ECO_FILL_SIZING)
set slow_scene [sta::find_scene slow]
set weak_drivers {}
foreach net [expr {$fill_sizing ? [get_nets *] : {}}] {
  set load [sta::Net_capacitance $net $slow_scene max]
  if {$load <= $::env(ECO_WEAK_DRIVER_LOAD_FF) * 1e-15} continue
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net isDoNotTouch] || [$db_net isSpecial] || [$db_net getSigType] ne "SIGNAL"} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell   [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {$master eq "sg13g2_buf_1"} {
      set twin $::env(ECO_WEAK_BUFFER)
    } elseif {[regsub {_1$} $master _2 twin] && [[ord::get_db] findMaster $twin] ne "NULL"} {
    } else {
      continue
    }
    dict set weak_drivers [get_full_name $cell] $twin
  }
}

set path_buffers {}
set path_ends {}
if {$fill_sizing} {
  set path_ends [find_timing_paths -path_delay max -slack_max $::env(ECO_UPSIZE_MARGIN) -group_path_count 2000 -endpoint_path_count 1]
}
# The cells are gathered first: a slack query between the points of the
# path ends stopped a session here on an assertion in Path::prevArc.
set small_buffers {}
foreach path_end $path_ends {
  foreach point [get_property $path_end points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq ""} continue
    set master [get_property $cell ref_name]
    if {$master in {sg13g2_buf_1 sg13g2_buf_2}} {
      dict set small_buffers [get_full_name $cell] $master
    }
  }
}
set buffer_order {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
dict for {name master} $small_buffers {
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set load [sta::Net_capacitance [get_nets -of_objects $output] $slow_scene max]
  set twin [expr {$load > $::env(ECO_WEAK_DRIVER_LOAD_FF) * 1e-15 ? $::env(ECO_PATH_BUFFER) : $::env(ECO_WEAK_BUFFER)}]
  if {[lsearch $buffer_order $twin] > [lsearch $buffer_order $master]} {
    dict set path_buffers $name $twin
  }
}
puts "ECO: [dict size $weak_drivers] drive-1 cells on nets over $::env(ECO_WEAK_DRIVER_LOAD_FF) fF,\
  [dict size $path_buffers] small buffers on paths under $::env(ECO_UPSIZE_MARGIN) ns"

# Capacitance and slew limits are judged with the slow corner's
# capacitance raised by ECO_FILL_CAP_PERCENT. With the fill of run 053 the
# nets over 200 fF gained up to 15%, which took a BIST address register of
# the top from under its 0.6 pF limit to 0.64 pF, and the top's engine
# reset net from a slew of 2.60 ns to 3.28 ns.
set scale [file join [file dirname [info script]] scale_spef.py]
set allowance [expr {$fill_sizing ? $::env(ECO_FILL_CAP_PERCENT) : 0}]
set fill_spef $::env(LEVEL_DIR)/$::env(ECO_OUT)_fill_allowance_slow.spef
if {$allowance > 0} {
  exec python3 $scale $::env(LEVEL_DIR)/$::env(ECO_IN)_slow.spef $fill_spef [expr {1.0 + $allowance / 100.0}]
  read_spef -corner slow $fill_spef
}
with_output_to_variable violators { report_check_types -max_capacitance -violators }
with_output_to_variable slew_violators { report_check_types -max_slew -violators }
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$allowance > 0} {
  read_spef -corner slow $::env(LEVEL_DIR)/$::env(ECO_IN)_slow.spef
  file delete $fill_spef
}
puts "ECO: $electrical slew and capacitance violations with $allowance% more capacitance at the slow corner"

# A round after a clean one changes nothing and routes nothing.
set needed [expr {$electrical + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + $antenna_nets > 0}]
if {[dict size $weak_drivers] + [dict size $path_buffers] > 0} { set needed 1 }
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    if {[sta::worst_slack_scene [sta::find_scene $corner] $side] < 0} { set needed 1 }
  }
}
if {!$needed} {
  puts "ECO: nothing to repair"
  write_db $::env(LEVEL_DIR)/$::env(ECO_OUT).odb
}

# ==============================================================================
# Repair
# ==============================================================================

set touched {}
if {$needed} {
  # Only the plain fillers go. Decap cells stay where they were routed
  # around, since one placed after routing can break M1.b.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_fill_1 sg13g2_fill_2}} {
      odb::dbInst_destroy $inst
    }
  }

  # Cells and their places are recorded, so that only the nets of new,
  # resized or moved cells lose their wires.
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  # Antenna diodes
  # Nets that the detailed route left over the ratio get diodes beside their
  # gates, judged on their routed wires. Jumpers would change layers under
  # the router's feet, so only diodes go in.
  # In the last round each gate of a net still over the ratio gets a diode
  # beside it. A diode at the worst gate alone moved the top's last miss, on
  # the scan_mode net to engine 1, to another of its gates once the net was
  # routed again (run 047: a nor2 at 292 on Metal4; run 048: a clock gate's
  # SCE at 205.6 on Metal3).
  if {$antenna_nets > 0 && $::env(ECO_ANTENNA_REPAIR) eq "gates"} {
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set report [open $reports/$::env(ECO_OUT)_antenna_before.rpt]
    set diodes 0
    foreach line [split [read $report] "\n"] {
      if {![regexp {^Net: (\S+)} $line match net_name]} continue
      set net [$block findNet $net_name]
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || [$master isBlock] || [$master getName] eq "sg13g2_antennanp"} continue
        set box   [[$iterm getInst] getBBox]
        set diode [odb::dbInst_create $block $diode_master "eco_diode_$::env(ECO_OUT)_[incr diodes]"]
        $diode setLocation [$box xMin] [$box yMin]
        $diode setPlacementStatus PLACED
        odb::dbITerm_connect [$diode findITerm A] $net
      }
    }
    close $report
    puts "ECO: $diodes diodes beside the gates of the nets over the ratio"
    if {$diodes == 0} {
      error "ECO: no gate found on the $antenna_nets nets over the ratio"
    }
  } elseif {$antenna_nets > 0 && $::env(ECO_ANTENNA_REPAIR)} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -diode_only
  }
  keep_isolation_inputs

  global_route -start_incremental

  # Port buffers
  # The placement stage buffers every switching input and the test controls,
  # but an input held by case analysis in the functional constraints (the
  # engine's bist_enable) was left without one.
  set dbu [$block getDbUnitsPerMicron]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [get_clocks -quiet [$bterm getName]]]} continue
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set box [$bterm getBBox]
    puts "ECO: port buffer on [$bterm getName]"
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_1 -buffer_name input_[$bterm getName] \
      -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
  }

  # SRAM outputs
  # repair_design leaves nets that a macro drives as they are, and the
  # parameter tables' read data reached 80 fF against the 64 fF that the
  # SRAM's Liberty allows. A buffer goes beside each SRAM output pin over
  # its limit.
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $::env(SWITCHED_BLOCKS)} {
      dict set macros [string map {\\ {}} [$inst getName]] $inst
    }
  }
  set macro_pins {}
  foreach line [split $violators "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line match inst_name pin_name]} continue
    if {![dict exists $macros $inst_name]} continue
    dict set macro_pins "$inst_name/$pin_name" [[dict get $macros $inst_name] findITerm $pin_name]
  }

  # A pin just under its limit went over once its neighbours were routed
  # again (A_DOUT[28], then A_DOUT[18] of table 1, run 037). Where
  # ECO_MACRO_OUTPUT_LOAD_FF is set, every macro output whose net holds more
  # than that at any corner gets its buffer too.
  if {[info exists ::env(ECO_MACRO_OUTPUT_LOAD_FF)] && $::env(ECO_MACRO_OUTPUT_LOAD_FF) ne ""} {
    set masters [lsort -unique [lmap inst [dict values $macros] {[$inst getMaster] getName}]]
    foreach master $masters {
      foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master"] -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set load 0.0
        foreach corner $::env(CORNERS) {
          set load [expr {max($load, [sta::Net_capacitance $net [sta::find_scene $corner] max])}]
        }
        if {$load > $::env(ECO_MACRO_OUTPUT_LOAD_FF) * 1e-15} {
          dict set macro_pins [get_full_name $pin] [sta::sta_to_db_pin $pin]
        }
      }
    }
  }

  set count 0
  dict for {name iterm} $macro_pins {
    lassign [$iterm getAvgXY] found x y
    puts "ECO: buffer at $name"
    insert_buffer -net [[$iterm getNet] getName] -buffer_cell sg13g2_buf_4 -buffer_name sram_output[incr count] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }

  # Cell outputs over their capacitance limit
  # repair_design judges a net that keeps its extracted parasitics by its
  # Steiner estimate, which is shorter and lighter than the routed wire: on
  # the top, a merge output register drove 1.07 mm to its port buffer with
  # 337 fF against its 300 fF limit, and two rounds of repair_design left it
  # (run 037). Where ECO_DRIVER_BUFFERS is set, each cell output that the
  # extracted parasitics put over its limit gets a buffer beside it, and
  # repair_design then judges the rest of the net from that buffer. Nets that
  # repair must leave alone (isolation inputs) and clock nets (signal type
  # CLOCK since the tree) are skipped.
  set buffered_drivers {}
  if {[info exists ::env(ECO_DRIVER_BUFFERS)] && $::env(ECO_DRIVER_BUFFERS)} {
    set cells {}
    foreach inst [$block getInsts] {
      dict set cells [string map {\\ {}} [$inst getName]] $inst
    }
    set count 0
    foreach line [split $violators "\n"] {
      if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line match inst_name pin_name]} continue
      if {[dict exists $macros $inst_name] || ![dict exists $cells $inst_name]} continue
      set inst  [dict get $cells $inst_name]
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
      if {[[$inst getMaster] isBlock]} continue
      lassign [$iterm getAvgXY] found x y
      dict set buffered_drivers "$inst_name/$pin_name" 1
      puts "ECO: buffer at $inst_name/$pin_name"
      insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name driver_output[incr count] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }

  # Drivers of pins over their slew limit
  # repair_design misjudges these nets by the same Steiner estimate: a
  # sg13g2_buf_1 that drove 200 um of a BIST data net to a table SRAM gave
  # 0.613 ns at the SRAM's pin against its 0.595 ns limit through three
  # rounds (run 043). Each such driver that is a small buffer is sized to
  # sg13g2_buf_4. Any other cell gets a sg13g2_buf_8 beside it: the top's
  # engine_rst_n kept 0.51 pF and a 2.60 ns slew behind a sg13g2_nand2b_2
  # through three rounds (run 054).
  set slew_drivers {}
  set slew_nets {}
  foreach line [split $slew_violators "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line match pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set db_net [sta::sta_to_db_net $net]
      if {[get_property $cell ref_name] in {sg13g2_buf_1 sg13g2_buf_2}} {
        dict set slew_drivers [get_full_name $cell] 1
      } elseif {![[[sta::sta_to_db_inst $cell] getMaster] isBlock] && ![$db_net isDoNotTouch]
                && [$db_net getSigType] eq "SIGNAL" && ![dict exists $buffered_drivers [get_full_name $driver]]} {
        dict set slew_nets [$db_net getName] $driver
      }
    }
  }
  foreach name [dict keys $slew_drivers] {
    replace_cell [get_cells $name] sg13g2_buf_4
  }
  set count 0
  dict for {name driver} $slew_nets {
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
    puts "ECO: buffer at [get_full_name $driver]"
    insert_buffer -net $name -buffer_cell sg13g2_buf_8 -buffer_name slew_driver_$::env(ECO_OUT)_[incr count] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  puts "ECO: [dict size $slew_drivers] drivers of pins over their slew limit sized to sg13g2_buf_4,\
    [dict size $slew_nets] given a sg13g2_buf_8"

  # On the top, rebuffering stopped with RSZ-0074 where a net's global route
  # no longer reached all its pins. A repair that stops so is reported and the
  # stage goes on with sizing alone, so that the rest of the ECO is kept.
  proc eco_repair {label args} {
    if {[catch {{*}$args} message]} {
      puts "ECO: $label stopped: $message"
      return 0
    }
    return 1
  }

  # The nets that repair changes lose their extracted parasitics, and a new
  # net has none, so repair sees only its pins. On the top it drove 1.5 mm of
  # spine wire with sg13g2_buf_1 (443 fF at the slow corner, run 035). Buffers
  # that it inserts here are strong enough for the longest spine net. With
  # the small buffers barred, fanout repair took delay cells as the smallest
  # buffers left (1.8 ns each on a BIST address), so those are barred too
  # until hold repair.
  set weak_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set_dont_use $weak_buffers
  eco_repair "slew and capacitance repair" repair_design -slew_margin 10 -cap_margin 10
  # Sizing for the fill
  # The cells listed above are sized once repair_design has buffered the
  # nets over their limits, and ahead of repair_timing, which then sees the
  # new sizes.
  set sized 0
  dict for {name twin} [dict merge $weak_drivers $path_buffers] {
    set cell [get_cells -quiet $name]
    if {$cell ne "" && [get_property $cell ref_name] ne $twin} {
      replace_cell $cell $twin
      incr sized
    }
  }
  puts "ECO: $sized cells sized for the fill's load"
  # ECO_SETUP_FLAGS adds repair_timing options for one round (Makefile).
  if {![eco_repair "setup repair" repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
          -max_utilization $::env(MAX_UTILIZATION) -skip_pin_swap -max_iterations 200 {*}$::env(ECO_SETUP_FLAGS)]} {
    eco_repair "setup sizing" repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
      -max_utilization $::env(MAX_UTILIZATION) -skip_pin_swap -skip_buffering -max_iterations 200 {*}$::env(ECO_SETUP_FLAGS)
  }
  unset_dont_use $weak_buffers
  eco_repair "hold repair" repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
  # Room for new cells
  # The decap cells stay locked, and a port buffer at the engine's pins found
  # no free site near it. Decap cells within reach of a new or resized cell
  # are taken out, which is safe on a routed database, and plain fillers
  # close the gaps after the route.
  set moving {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} continue
    if {[dict exists $places $name] && [lindex [dict get $places $name] 0] eq [[$inst getMaster] getName]} continue
    lappend moving [$inst getLocation]
  }
  set ::reach_x [expr {15 * $dbu}]
  set ::reach_y [expr {8 * $dbu}]
  set ::moving_bins {}
  foreach place $moving {
    lassign $place x y
    dict lappend ::moving_bins "[expr {$x / $::reach_x}],[expr {$y / $::reach_y}]" $place
  }
  proc near_moving {inst} {
    lassign [$inst getLocation] x y
    set column [expr {$x / $::reach_x}]
    set row    [expr {$y / $::reach_y}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$column + $dx}],[expr {$row + $dy}]"
        if {![dict exists $::moving_bins $key]} continue
        foreach place [dict get $::moving_bins $key] {
          if {abs($x - [lindex $place 0]) <= $::reach_x && abs($y - [lindex $place 1]) <= $::reach_y} {
            return 1
          }
        }
      }
    }
    return 0
  }
  set cleared 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} continue
    if {[near_moving $inst]} {
      odb::dbInst_destroy $inst
      incr cleared
    }
  }
  puts "ECO: [llength $moving] new or resized cells, $cleared decap cells taken out beside them"

  # Cells that repair left as they were keep their places, so that only new
  # and resized cells move and fewer nets are routed again. A round on the
  # top without it routed 326 nets again and left six new antenna nets; with
  # it, 14 nets and none (run 037). Cells within reach of a new or resized
  # one may move too, since a flop sized up among held cells found no gap
  # wide enough (DPL-0036).
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places $name]} continue
    if {[lindex [dict get $places $name] 0] ne [[$inst getMaster] getName]} continue
    if {[near_moving $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $places $name] && [dict get $places $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [dict size $touched] nets routed again"

  # The top's second round stopped here with GRT-0232 on 666 nets of a
  # routed database (run 059). Gcells left over capacity go to the
  # detailed router, and the sign-off command's DRC and routing checks
  # judge the result.
  # At the top, the incremental route sent some of the nets that it routed
  # again on detours of up to 1 mm along the channels: 37 nets with guides
  # over 200 um beyond their pins after the first round, against 4 before
  # it, and setup fell from -0.323 ns to -2.368 ns (run 060). A full global
  # route after it, with ECO_GLOBAL_ROUTE=full, gave guides to every net,
  # no gcell over capacity and 4 such nets, and the same round ended at
  # +0.120 ns with 2 slew misses (run 061).
  global_route -end_incremental -allow_congestion
  if {$::env(ECO_GLOBAL_ROUTE) eq "full"} {
    global_route -allow_congestion
  } elseif {$::env(ECO_GLOBAL_ROUTE) ne "incremental"} {
    error "ECO: ECO_GLOBAL_ROUTE is '$::env(ECO_GLOBAL_ROUTE)', not incremental or full"
  }
  detailed_route -output_drc $reports/$::env(ECO_OUT)_drc.rpt -verbose 1
    filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
  check_placement -verbose
  rename_bus_buffers
  write_db $::env(LEVEL_DIR)/$::env(ECO_OUT).odb
}

# ==============================================================================
# Timing after the ECO
# ==============================================================================

# The database is written, so extraction may now drop the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/$::env(ECO_OUT).spef
exec python3 $scale $::env(LEVEL_DIR)/$::env(ECO_OUT).spef $::env(LEVEL_DIR)/$::env(ECO_OUT)_slow.spef 1.12
exec python3 $scale $::env(LEVEL_DIR)/$::env(ECO_OUT).spef $::env(LEVEL_DIR)/$::env(ECO_OUT)_fast.spef 0.88
exec python3 $scale $::env(LEVEL_DIR)/$::env(ECO_OUT).spef $::env(LEVEL_DIR)/$::env(ECO_OUT)_typ.spef 1.0
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(LEVEL_DIR)/$::env(ECO_OUT)_$corner.spef
}
set antenna_nets [check_antennas -report_file $reports/$::env(ECO_OUT)_antenna.rpt]
set after "[slack_line {after ECO: }][electrical_line $antenna_nets]"
set summary [open $reports/$::env(ECO_OUT).rpt w]
puts $summary "$::env(LEVEL) ECO on the routed database, parasitics extracted by OpenRCX"
puts $summary $before
puts $summary $after
puts $summary "nets routed again: [dict size $touched]"
close $summary
puts [exec cat $reports/$::env(ECO_OUT).rpt]
