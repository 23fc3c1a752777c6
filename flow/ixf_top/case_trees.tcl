# Nets of the test_mode and scan_en trees: each port's net and the nets
# behind the buffers and inverters that it drives, as a list of dbNet. The
# repairs size tree cells into any buffer or inverter (clkbuf_1 among them,
# t42), so all of their kinds are followed.
set ::case_tree_cells {__(buf|bufbuf|bufinv|clkbuf|clkinv|clkinvlp|inv)_[0-9]+$}
proc case_tree_nets {block} {
  set found {}
  set pending [lmap port {test_mode scan_en} {[$block findBTerm $port] getNet}]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp $::case_tree_cells [$master getName]]} {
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

# The two trees, through their buffers, repaired with margins while every
# other net is held, and then held themselves (nets and buffers), so that
# later repairs leave them as they are.
proc repair_case_trees {block} {
  set trees [dict create]
  foreach net [case_tree_nets $block] {
    dict set trees $net 1
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 0
      }
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] && ![dict exists $trees $net]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design -slew_margin 40 -cap_margin 40
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  foreach net $held {
    $net setDoNotTouch 0
  }
  hold_case_trees $block
}

proc hold_case_trees {block} {
  set cells 0
  set nets [case_tree_nets $block]
  foreach net $nets {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp $::case_tree_cells [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr cells
      }
    }
  }
  return [list [llength $nets] $cells]
}
