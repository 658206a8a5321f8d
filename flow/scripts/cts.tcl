# ------------------------------------------------------------------------------
# cts.tcl: clock trees, post-tree repair and detailed placement
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] repair.tcl]
load_stage $::env(LEVEL_DIR)/3_3_place.odb

# cells kept out of repair, as in place.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ==============================================================================
# Clock trees
# ==============================================================================

# The kit's Liberty limits fanout to 8, clock nets included, so a leaf
# cluster holds eight sinks at most, and the trunk is buffered every
# CTS_BUF_DISTANCE um. A hardened block's clock pin counts with the
# insertion delay of its timing view. Left to itself the builder takes
# sg13g2_buf_16 for every buffer, which put the engine 3 points over its
# utilization, so the tree is built from its smaller buffers.
# The builder balanced the parameter tables' SRAMs with the engines, whose
# views carry their own insertion delay, and so clocked them 0.64 ns after
# the registers that capture their read data (run 041). Their clock pins are
# left out of the tree and joined after it to the leaf that clocks their
# table's capture gate, through one buffer beside the pin.
set table_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match RM_IHPSG13_1P_256x64_* [[$inst getMaster] getName]]} {
    lappend table_clocks $inst
    [$inst findITerm A_CLK] disconnect
  }
}

repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} -repair_clock_nets

# The builder can give a tree level more branches than the fanout limit of
# 8 (the top's parameter clock had 16 from its root). Every load of such a
# buffer is moved behind one of a few new buffers, so all its branches keep
# equal depth.
proc split_clock_fanout {limit} {
  set splits 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] || [$inst findITerm X] eq "NULL"} continue
    set net   [get_nets -of_objects [get_pins $name/X]]
    set loads {}
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "input"} {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend loads [list $x $pin]
      }
    }
    if {[llength $loads] <= $limit} continue
    set groups [expr {int(ceil(double([llength $loads]) / $limit))}]
    set size   [expr {int(ceil(double([llength $loads]) / $groups))}]
    set loads  [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set pins {}
      foreach load [lrange $loads $first [expr {$first + $size - 1}]] {
        lappend pins [lindex $load 1]
      }
      insert_buffer -net [get_full_name $net] -load_pins $pins -buffer_cell sg13g2_buf_8 \
        -buffer_name ${name}_split -net_name [get_full_name $net]_split
    }
    incr splits
  }
  puts "Clock fanout: $splits tree buffers over $limit loads split"
}
split_clock_fanout 8

# table SRAM clock taps
set block [ord::get_db_block]
set tap 0
foreach inst $table_clocks {
  set gate [$block findInst [string map {u_sram.u_macro u_gate_capture.u_cell} [$inst getName]]]
  set leaf [[$gate findITerm CLK] getNet]
  set clock_pin [$inst findITerm A_CLK]
  $clock_pin connect $leaf
  lassign [$clock_pin getAvgXY] found x y
  set pin [get_pins "[$inst getName]/A_CLK"]
  insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin -buffer_cell sg13g2_buf_8 \
    -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] - 8.0}]] \
    -buffer_name table_clock_$tap -net_name table_clock_$tap
  puts "Table SRAM [$inst getName]: clock from [$leaf getName], capture gate [$gate getName]"
  incr tap
}

detailed_placement
estimate_parasitics -placement
report_clock_skew -setup -digits 3
write_db $::env(LEVEL_DIR)/4_1_cts_tree.odb

# ==============================================================================
# Timing repair
# ==============================================================================

# The constraints are read again with the tree in place, so the port budgets
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Clock gates enabled from the ports
# A clock gate's enable is checked at the gate's own clock pin, near the root
# of the tree, so an enable computed from an input port in the same cycle has
# about 1.3 ns less than the port's registers. The tree builder moves each
# gate to its registers, which took the engine's parameter gate 313 um from
# its enable logic. Driven by a nand2_2, that wire took 0.34 ns of a path
# left at +0.19 ns, which setup repair did not improve (run 064). Such an
# enable gets a buffer beside its driver when its gate lies over 100 um
# away. The test controls are constant in every functional mode, so they do
# not count as ports here.
proc enable_ports {net depth} {
  if {[dict exists $::enable_seen $net]} {
    return {}
  }
  dict set ::enable_seen $net 1
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {scan_en scan_mode}} {
      lappend ports [$bterm getName]
    }
  }
  if {$depth == 0} {
    return $ports
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend ports {*}[enable_ports [$input getNet] [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $ports]
}

set reach          100.0
set enable_buffers 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
  set gate   [$inst findITerm GATE]
  set enable [$gate getNet]
  set ::enable_seen [dict create]
  set ports [enable_ports $enable 20]
  if {![llength $ports]} continue
  lassign [$gate getAvgXY] found gate_x gate_y
  foreach iterm [$enable getITerms] {
    if {![$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set distance [ord::dbu_to_microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
    if {$distance < $reach} continue
    insert_buffer -net [$enable getName] -load_pins [get_pins "[$inst getName]/GATE"] -buffer_cell sg13g2_buf_4 \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name gate_enable_$enable_buffers -net_name gate_enable_$enable_buffers
    puts [format "Clock gate %s: %.0f um from its enable driver %s (from %s), buffered beside the driver" \
      [$inst getName] $distance [[$iterm getInst] getName] [join $ports " "]]
    incr enable_buffers
  }
}
estimate_parasitics -placement

repair_timing -setup {*}$::env(REPAIR_TIMING_FLAGS) -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION) \
  -max_iterations $::env(REPAIR_ITERATIONS)
if {[remove_buffer_chains]} {
  repair_timing -setup {*}$::env(REPAIR_TIMING_FLAGS) -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION) \
    -max_iterations $::env(REPAIR_ITERATIONS) -skip_buffering
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
check_placement -verbose

# The diodes at the engine edges and the SRAM pins are placed before the
# database is written, since cells added after parasitics are estimated
# leave the estimator inconsistent in the next repair.
source [file join [file dirname [info script]] edge_diodes.tcl]

# Cells added by repair join the supply nets.
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
write_db $::env(LEVEL_DIR)/4_1_cts.odb
