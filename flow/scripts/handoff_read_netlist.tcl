# ------------------------------------------------------------------------------
# handoff_read_netlist.tcl: netlist with supply pins read back
# ------------------------------------------------------------------------------

set level $::env(LEVEL)
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "handoff: FAULT $text"
}

# Cells by their LEF alone
# With a Liberty view loaded the Verilog reader drops every supply pin as a
# port that the cell lacks, so this session reads no Liberty and the link's
# note of each master without one is suppressed.
suppress_message ORD 2011
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
if {[catch { link_design $level } message]} {
  fault "link: $message"
  puts "HANDOFF READ FAIL $::env(HANDOFF_READ): [join $faults {; }]"
  exit 1
}

# Supply pins of the cells
set block [ord::get_db_block]
set instances [llength [$block getInsts]]
set cell_pins 0
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    incr cell_pins
    if {[$iterm getNet] eq "NULL"} {
      lappend open_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
puts "handoff: netlist instances $instances, cell supply pins $cell_pins, unconnected [llength $open_pins]"
if {[llength $open_pins]} {
  fault "[llength $open_pins] cell supply pins unconnected ([lrange $open_pins 0 4])"
}

# Supply ports
# Every supply net of the cells must leave by a port, and no port may end
# without a cell. A layout with several pins on one supply net gets a port
# for each pin, and the written Verilog joins none of them to that net.
set supply_nets {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      dict set supply_nets [[$iterm getNet] getName] 1
    }
  }
}
set unported {}
dict for {net _} $supply_nets {
  if {![llength [[$block findNet $net] getBTerms]]} {
    lappend unported $net
  }
}
set loose {}
foreach bterm [$block getBTerms] {
  if {![llength [[$bterm getNet] getITerms]]} {
    lappend loose [$bterm getName]
  }
}
puts "handoff: supply nets [dict size $supply_nets], without a port [llength $unported] ($unported)"
puts "handoff: ports [llength [$block getBTerms]], reaching no cell [llength $loose] ($loose)"
if {[llength $unported] || [llength $loose]} {
  fault "[llength $unported] supply nets without a port and [llength $loose] ports reaching no cell"
}

if {[llength $faults]} {
  puts "HANDOFF READ FAIL $::env(HANDOFF_READ): [join $faults {; }]"
  exit 1
}
puts "HANDOFF READ PASS $::env(HANDOFF_READ)"
