# Scan insertion on the database: flop swap after the floorplan, chains
# stitched by location after global placement

namespace eval scan {
  variable plain_flop {^sky130_fd_sc_hd__(df[xrs]tp)_([124])$}
  variable scan_flop {^sky130_fd_sc_hd__s(e)?df}
  variable other_storage {^sky130_fd_sc_hd__(e?df|dl[a-z]*_|dfbb|dlclkp)}
  variable scan_out_buffer sky130_fd_sc_hd__buf_2
}

proc scan::port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan::pin_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Replaces every plain flop by its scan twin of the same size, under the same
# name and with the same nets, with the scan enable on the given port.
proc scan_swap_flops {scan_enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [scan::port_net $block [get_full_name $scan_enable_port]]
  set swapped 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp $scan::scan_flop $master_name]} {
      continue
    }
    if {![regexp $scan::plain_flop $master_name -> kind size]} {
      if {[regexp $scan::other_storage $master_name]} {
        error "scan: [$inst getName] is a $master_name, which has no scan twin here"
      }
      continue
    }
    set twin [$db findMaster "sky130_fd_sc_hd__s${kind}_$size"]
    if {$twin eq "NULL"} {
      error "scan: no scan twin for $master_name"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst

    set new [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$new findITerm $pin] connect $net
    }
    [$new findITerm SCE] connect $enable_net
    incr swapped
  }

  puts "scan: $swapped flops swapped for scan flops"
  if {$swapped == 0} {
    error "scan: no flop to swap"
  }
}

# Scan flops reached from a clock port through buffers, inverters and clock
# gates, for chains that keep to one clock.
proc scan_flops_of_clock {clock_port} {
  set block [ord::get_db_block]
  set flops {}
  set seen {}
  set nets [list [scan::port_net $block [get_full_name $clock_port]]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      set master_name [[$inst getMaster] getName]
      if {[regexp $scan::scan_flop $master_name]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend flops $inst
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $flops
}

# Orders one chain's flops as a loop that starts and ends at the south edge:
# up through the western half in bands, down through the eastern half.
proc scan::order_column {flops band_height} {
  set points {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend points [list $x $y $inst]
  }
  set points [lsort -integer -index 0 $points]
  set half [expr {[llength $points] / 2}]
  set order {}
  foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] direction {up down} {
    set bands {}
    foreach point $part {
      dict lappend bands [expr {[lindex $point 1] / $band_height}] $point
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set east 1
    foreach key $keys {
      set band [lsort -integer -index 0 [dict get $bands $key]]
      if {!$east} {
        set band [lreverse $band]
      }
      set east [expr {!$east}]
      foreach point $band {
        lappend order [lindex $point 2]
      }
    }
  }
  return $order
}

# Stitches the flops into one chain per scan_in/scan_out pair, split by x
# into columns of equal count. No chain may end on a flop whose name matches
# one of tail_exclude (a synchronizer's first stage).
proc scan_stitch {flops scan_in_ports scan_out_ports max_length {tail_exclude {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set chains [llength $scan_in_ports]
  if {$chains != [llength $scan_out_ports] || $chains == 0} {
    error "scan: scan_in and scan_out ports differ in number"
  }
  set count [llength $flops]
  if {$count == 0} {
    error "scan: no flop to stitch"
  }
  set length [expr {($count + $chains - 1) / $chains}]
  if {$length > $max_length} {
    error "scan: $count flops need chains of $length, over $max_length"
  }
  foreach inst $flops {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      error "scan: [$inst getName] is not placed"
    }
  }

  set columns {}
  foreach inst $flops {
    lappend columns [list [lindex [$inst getLocation] 0] $inst]
  }
  set columns [lmap point [lsort -integer -index 0 $columns] {lindex $point 1}]

  set band [expr {20 * $dbu}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set order [scan::order_column [lrange $columns $first $last] $band]

    # tail must not be a synchronizer's first stage
    set tail [expr {[llength $order] - 1}]
    while {$tail > 0 && [scan::matches [[lindex $order $tail] getName] $tail_exclude]} {
      incr tail -1
    }
    if {[scan::matches [[lindex $order $tail] getName] $tail_exclude]} {
      error "scan: chain $chain has only excluded flops"
    }
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

    # data path through the chain
    set source [scan::port_net $block [get_full_name [lindex $scan_in_ports $chain]]]
    foreach inst $order {
      set scan_data [$inst findITerm SCD]
      if {[$scan_data getNet] ne "NULL"} {
        $scan_data disconnect
      }
      $scan_data connect $source
      set source [scan::pin_net $block $inst Q]
    }

    scan::drive_output $block $db [get_full_name [lindex $scan_out_ports $chain]] $source [lindex $order end] $chain
    puts "scan: chain $chain has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
}

proc scan::matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The scan output port is driven by a buffer from the chain's last flop. The
# tie cell or port buffer that drove it in the netlist is taken off.
proc scan::drive_output {block db port_name source last chain} {
  set out_net [scan::port_net $block $port_name]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      scan::remove_dangling $driver
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $scan::scan_out_buffer] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $out_net
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Removes a cell whose outputs drive nothing, and then its own drivers if
# they drive nothing else (a port buffer and the tie behind it).
proc scan::remove_dangling {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    }
  }
  set drivers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers [$other getInst]
        }
      }
    }
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  foreach driver $drivers {
    scan::remove_dangling $driver
  }
}
