# Setup and hold figures at the ports, from a timing model in a wrapper or
# from the flat netlist, under one mode's constraints with every port delay
# set to 0 on its own clock

foreach lib $::env(HANDOFF_LIBERTY) {
  read_liberty $lib
}
foreach netlist $::env(HANDOFF_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(HANDOFF_TOP)

if {[info exists ::env(HANDOFF_SPEF)]} {
  read_spef $::env(HANDOFF_SPEF)
}
if {[info exists ::env(HANDOFF_BLOCK_SPEFS)]} {
  foreach {instance spef} $::env(HANDOFF_BLOCK_SPEFS) {
    read_spef -path $instance $spef
  }
}

# The model's setup and hold checks carry the mode's derates, and its clock
# to output arcs do not. The derates of the mode's constraints therefore
# stay on in both sessions, where they touch the model's delay arcs only.
foreach sdc $::env(HANDOFF_SDC) {
  read_sdc $sdc
}

# The model's clocks must be propagated too, because an ideal clock is
# taken to reach the registers inside and its checks then move by the
# model's own clock tree delay.
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# port delays of 0, without the reference pins of the budgets
set ports {}
set seen {}
foreach {clock patterns} $::env(HANDOFF_PORT_CLOCKS) {
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if {[dict exists $seen $name]} {
      error "port timing: $name is given twice, on $clock and on [dict get $seen $name]"
    }
    dict set seen $name $clock
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
    lappend ports [list $port $clock]
  }
}

# An input's setup is the time before the next edge by which it must
# arrive, its hold the time after the edge for which it must stay. An
# output's figures are its latest and earliest change after the edge.
proc figure {slack} {
  if {abs($slack) > 1e6} {
    return none
  }
  return [format %.4f $slack]
}

set table [open $::env(HANDOFF_TABLE) w]
puts $table "port\tdirection\tclock\tperiod\tlate\tearly"
foreach entry $ports {
  lassign $entry port clock
  set period [get_property [get_clocks $clock] period]
  set late [get_property $port slack_max]
  set early [get_property $port slack_min]
  set direction [get_property $port direction]
  set late_figure [expr {abs($late) > 1e6 ? $late : $period - $late}]
  set early_figure [expr {abs($early) > 1e6 || $direction ne "input" ? $early : -$early}]
  puts $table [join [list [get_full_name $port] $direction $clock $period [figure $late_figure] \
    [figure $early_figure]] "\t"]
}
close $table
puts "port timing: [llength $ports] ports written to $::env(HANDOFF_TABLE)"
