# ------------------------------------------------------------------------------
# edge_diodes.tcl: diodes at the engines' pins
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
# The parameter tables' SRAM clock pins join the tree after it is built,
# through a buffer below the SRAM (cts.tcl). On that short net the strict
# antenna deck found the SRAM's clock gates at a ratio of 232.6 against 200
# on Metal3 (run 044), since nothing on it is a diode. A diode goes beside
# each of those pins; the legaliser moves it out of the SRAM's halo.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match RM_IHPSG13_1P_256x64_* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm A_CLK]
    lassign [$iterm getAvgXY] found x y
    add_diode [$iterm getNet] $x $y
  }
}
puts "edge diodes: $::edge_diodes"
keep_isolation_inputs 1
detailed_placement
global_connect
