# Nets of the test_mode and scan_en trees: each port's net and the nets
# behind the buffers and inverters that it drives, as a list of dbNet.
proc case_tree_nets {block} {
  set found {}
  set pending [lmap port {test_mode scan_en} {[$block findBTerm $port] getNet}]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {__(buf|inv)_} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
