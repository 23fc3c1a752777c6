# Timing and area of a saved step of the top, and its DEF

define_corners slow fast
foreach lib $::env(IXF_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(IXF_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(IXF_TOP_STEP).odb
write_def $::env(IXF_TOP_STEP).def
if {[string match 2_* $::env(IXF_TOP_STEP)]} {
  exit
}

# netlist for the equivalence check, without taps, fill and other cells
# that have no signal pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(IXF_TOP_STEP).v

# Port budgets follow the tree once it is built.
set placed [string match 3_* $::env(IXF_TOP_STEP)]
if {!$placed} {
  set ::clock_tree_built 1
}
read_sdc $::env(IXF_TOP_STEP).sdc
source $::env(PLATFORM_DIR)/setRC.tcl

if {$placed} {
  estimate_parasitics -placement
} elseif {[string match 4_* $::env(IXF_TOP_STEP)]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} elseif {[string match 5_1_* $::env(IXF_TOP_STEP)]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} else {
  # Each corner on its own extraction, as the ECO's hold round reads it: the
  # kit's max rules and its published cut resistances at the slow corner,
  # its min rules at the fast one. One extraction with the platform's
  # nominal rules read -0.025 ns of hold on the AXI read data where
  # sign-off read -0.111 ns at ff (s19).
  set_propagated_clock [all_clocks]
  foreach {cut ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
  }
  foreach {corner kind} {slow max fast min} {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$kind.calibre
    write_spef $::env(IXF_TOP_STEP)_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(IXF_TOP_STEP)_$corner.spef
  }
}

# Timing is updated first, so that its warnings come ahead of the figures.
report_worst_slack -max > /dev/null
puts -nonewline "setup worst slack: "
report_worst_slack -max -digits 3
puts -nonewline "setup TNS: "
report_tns -max -digits 3
puts -nonewline "hold worst slack: "
report_worst_slack -min -digits 3
puts -nonewline "hold TNS: "
report_tns -min -digits 3
puts "cells: [llength [get_cells *]], flops [llength [get_cells -filter {is_sequential == true}]]"
report_design_area

puts "\nworst setup paths"
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 3
puts "\nsetup endpoints"
report_checks -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 -format end

# Clock balance at the tiles. A tile's clock pin is aimed at the mean of
# the top's registers less the tile's own insertion delay (its Liberty's
# clock tree path), plus the useful skew that tile_clock.tcl gives.
if {!$placed} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock [get_clocks clk] -edge_triggered -cells] \
      -filter "is_clock == 1"] {
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_macro]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  puts [format "clk register mean arrival: %.3f ns over %d registers" [expr {$sum / $count}] $count]
  foreach pin [get_pins u_tile*/clk] {
    puts [format "tile clock pin %s: %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}

puts "\nworst hold paths"
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3

# functional mode, which also holds test_mode and scan_en at 0
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
puts -nonewline "func setup worst slack: "
report_worst_slack -max -digits 3
puts -nonewline "func setup TNS: "
report_tns -max -digits 3
puts "\nworst functional setup paths"
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 3
