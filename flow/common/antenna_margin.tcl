# Antenna repair against the limits less a margin.
#
# The router's antenna check reads a net's side area from its wires alone,
# while the process rule on the GDS (checks/antenna_gds.py) also counts
# each via pad's perimeter apart from the wire's, so a net that the router
# reads just under a limit can be over it on the GDS. The router's repair
# with -ratio_margin mends only some such nets: on t102's routed tile it
# left 57 nets within a margin of 30%, nine of them over on the GDS, and a
# second call added nothing; the bridges that it planned for them were
# not laid. Here the technology's side-area limits in the database are
# lowered by the margins for the repair, so that the router's own repair
# (bridges, which are routed again, and diodes) mends these nets as faults,
# and are then put back as the technology LEF gives them: the limit where
# no diffusion has joined a net (the first point of the
# ANTENNADIFFSIDEAREARATIO table) by `margin` percent, the table where
# diffusion has joined by `diff_margin` percent. Cut limits are left as
# they are: cut areas count alike in both checks.

# The ANTENNADIFFSIDEAREARATIO table of each routing layer in a technology
# LEF, as {layer {indices} {ratios}}.
proc antenna_side_tables {tech_lef} {
  set handle [open $tech_lef]
  set text [read $handle]
  close $handle
  set tables {}
  set layer ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*ANTENNADIFFSIDEAREARATIO\s+PWL\s+\((.*)\)\s*;} $line -> body]} {
      set indices {}
      set ratios {}
      foreach {- x y} [regexp -all -inline {\(\s*([-0-9.eE]+)\s+([-0-9.eE]+)\s*\)} $body] {
        lappend indices $x
        lappend ratios $y
      }
      if {[llength $indices] < 2} {
        utl::error FLW 966 "unparsed ANTENNADIFFSIDEAREARATIO of $layer in $tech_lef"
      }
      lappend tables [list $layer $indices $ratios]
    } elseif {[regexp {ANTENNA(DIFF)?SIDEAREARATIO} $line]} {
      utl::error FLW 967 "antenna side-area rule of $layer in $tech_lef not read: [string trim $line]"
    }
  }
  if {[llength $tables] == 0} {
    utl::error FLW 967 "no ANTENNADIFFSIDEAREARATIO in $tech_lef"
  }
  return $tables
}

# Sets each routing layer's side-area limits to the LEF's times the factors
# (1 and 1 put the LEF's own back: no plain limit, the table as given).
proc antenna_side_limits {tables plain_factor diff_factor} {
  set tech [ord::get_db_tech]
  foreach entry $tables {
    lassign $entry name indices ratios
    set rule [[$tech findLayer $name] getDefaultAntennaRule]
    if {$plain_factor == 1.0} {
      $rule setPSR 0.0
    } else {
      $rule setPSR [expr {$plain_factor * [lindex $ratios 0]}]
    }
    $rule setDiffPSR $indices [lmap ratio $ratios {expr {$diff_factor * $ratio}}]
  }
}

# Rounds of the router's repair and detailed routing against the lowered
# limits, at most `rounds`, then at most two at the limits themselves for
# nets left over them; route_command routes in detail, and repair_args go
# to repair_antennas. Returns the number of rounds run. The LEF's limits
# are back in force on return.
proc antenna_margin_rounds {tech_lef margin diff_margin rounds route_command label {repair_args {}}} {
  set block [ord::get_db_block]
  set tables [antenna_side_tables $tech_lef]
  antenna_side_limits $tables [expr {1.0 - $margin / 100.0}] [expr {1.0 - $diff_margin / 100.0}]
  set nets [check_antennas]
  utl::info FLW 968 "$label: $nets nets within $margin% of an antenna limit, or $diff_margin% where diffusion has joined"
  set round 0
  while {$nets > 0 && $round < $rounds} {
    incr round
    set before [llength [$block getInsts]]
    repair_antennas sky130_fd_sc_hd__diode_2 {*}$repair_args
    set added [expr {[llength [$block getInsts]] - $before}]
    uplevel #0 $route_command
    set nets [check_antennas]
    utl::info FLW 965 "$label, antenna round $round: $added diodes added, $nets nets within the margins after it"
  }
  antenna_side_limits $tables 1.0 1.0
  set faults [check_antennas]
  utl::info FLW 970 "$label: after $round antenna rounds, $nets nets within the margins and $faults over the limits"

  # a round's detailed route can leave nets over the limits themselves
  set extra 0
  while {$faults > 0 && $extra < 2} {
    incr extra
    incr round
    repair_antennas sky130_fd_sc_hd__diode_2 {*}$repair_args
    uplevel #0 $route_command
    set faults [check_antennas]
    utl::info FLW 971 "$label, antenna round $round at the limits: $faults nets over them after it"
  }
  return $round
}
