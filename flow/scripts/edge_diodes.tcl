# ------------------------------------------------------------------------------
# edge_diodes.tcl: diodes at the engines' and SRAMs' pins
# ------------------------------------------------------------------------------

# The engine's abstract carries no antenna areas, so the top's check cannot
# see the gates and drivers across its edge. A diode goes beside each engine
# input pin and beside each top gate that an engine output drives.
proc add_diode {net x y} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set name   "edge_diode_[incr ::edge_diodes]"
  set diode  [odb::dbInst_create $block $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  odb::dbITerm_connect [$diode findITerm A] $net
}

keep_isolation_inputs 0
set ::edge_diodes 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "azp_engine"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          set box [[$load getInst] getBBox]
          add_diode $net [$box xMin] [$box yMin]
        }
      }
    }
  }
}
# SRAM inputs
# The strict antenna deck found the SRAMs' own input gates over the ratio on
# short clock nets (232.6 against 200 on Metal3, run 044), on two address
# nets of a parameter table (250.4 on Metal3, run 064) and inside a store
# SRAM of the engine (236.2 on Metal3, run 065), where the route reaches the
# pin on a layer that is joined to its driver only through a higher metal.
# The command's check passes them, since it counts that driver. At both
# levels a diode goes beside each SRAM signal input that a cell drives; the
# legaliser moves it out of the SRAM's halo.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} continue
    lassign [$iterm getAvgXY] found x y
    add_diode $net $x $y
  }
}
puts "edge diodes: $::edge_diodes"
keep_isolation_inputs 1
detailed_placement
global_connect
