# ------------------------------------------------------------------------------
# repair.tcl: removal of buffer chains left by timing repair
# ------------------------------------------------------------------------------

# repair_timing can string dozens of rebuffer cells in series on a side path
# and then fail on that path. Chains of three or more such cells, each
# driving only the next, are removed before repair runs again.
proc remove_buffer_chains {} {
  set next {}
  set fed  {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set loads {}
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} { lappend loads [$load getInst] }
      }
      if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
        dict set next [$inst getName] [[lindex $loads 0] getName]
        dict set fed [[lindex $loads 0] getName] 1
      }
    }
  }

  set names {}
  dict for {head following} $next {
    if {[dict exists $fed $head]} continue
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= 3} { lappend names {*}$chain }
  }

  # With no names, remove_buffers would strip every buffer, the clock tree too.
  puts "Buffer chains: [llength $names] rebuffer cells in chains of three or more"
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  return [llength $names]
}
