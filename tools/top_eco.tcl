# ECO on the routed top with laypnr's own routed repair

# An ECO of plain repairs, incremental global routing and one detailed
# route left 5,344 to 9,110 router violations after ten passes (run t33),
# so the rounds of repair, routing and extraction are left to
# repair_routed_timing, which undoes a round that does not pay.

define_corners slow fast
foreach lib $::env(IXF_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(IXF_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(IXF_ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(IXF_FLOW_DIR)/fastroute.tcl
source $::env(IXF_FLOW)/common/tie_padding.tcl

# Extraction at the slow corner: the kit's max rules and its published
# resistance of each cut. With the platform's nominal rules and the
# technology LEF's cut values (via3 0.38 ohm, via4 0.006 ohm), the routed
# t40 read +0.119 ns of setup here where sign-off's extraction at ss read
# -0.237 ns (s09): the top's tree reached its registers 0.62 ns later
# there, and tile 3's clock pin 0.34 ns later.
foreach {cut ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
extract_parasitics -ext_model_file $rules
write_spef $::env(REPORTS_DIR)/eco_before.spef
read_spef $::env(REPORTS_DIR)/eco_before.spef
set ::clock_tree_built 1
read_sdc $::env(IXF_FLOW_SDC)
set_propagated_clock [all_clocks]

proc report_state {label} {
  puts -nonewline "eco $label setup: "
  report_worst_slack -max -digits 3
  puts -nonewline "eco $label hold: "
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -violators
}
report_state before

# test_mode and scan_en stay under case analysis in the constraints, so the
# design repair of the rounds leaves their nets as the tree's repair made them.
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/eco_drc.rpt]
# the tiles' clock pins and axi_clk's root aimed again on the routed wires
source $::env(IXF_FLOW_DIR)/clock_reaim.tcl
report_state reaimed

# Antenna rounds: the router's repair and a detailed route, against the
# antenna limits lowered by IXF_ECO_ANTENNA_MARGIN percent where no
# diffusion has joined a net and by IXF_ECO_ANTENNA_DIFF_MARGIN percent
# where it has, at most IXF_ECO_ANTENNA_ROUNDS times; the limits are then
# put back (flow/common/antenna_margin.tcl). The tiles' abstract carries,
# layer by layer, the gates, diffusion and metal behind each tile pin,
# measured on the tile's GDS as the GDS check counts it. The margins cover
# the router's count of the top's own wires, which reads less than the GDS
# check, which counts each via pad apart: on t100's top, of the 1,456 gate
# pins over 60% of a limit on the GDS that the router names alike, the GDS
# read a median 1.03 times the router's figure; at most 1.25 on pins near
# a limit with no diffusion (1.80 on one at 78% of it), and 1.34 where
# diffusion had joined. The rounds lay bridges as well as diodes: with
# diodes alone they added 2,435 diodes in two rounds and left more nets
# within the margins than before (t106).
source $::env(IXF_FLOW)/common/antenna_margin.tcl
proc antenna_rounds {label} {
  set ::antenna_drc_report $::env(REPORTS_DIR)/eco_antenna_drc_$label.rpt
  set rounds [antenna_margin_rounds $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $::env(IXF_ECO_ANTENNA_MARGIN) \
    $::env(IXF_ECO_ANTENNA_DIFF_MARGIN) $::env(IXF_ECO_ANTENNA_ROUNDS) \
    {detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $::antenna_drc_report} \
    $label]
  # the last detailed route's report is the one that the gate reads
  if {$rounds > 0} {
    set ::drc_report $::antenna_drc_report
  }
  return $rounds
}

# Antenna rounds on the routed database before the timing rounds, so that
# the rounds' design repair sees the cells that they add (with the rounds
# after the hold round alone, t98 ended with 52 pins over the slew limit
# where t100 had 34).
set drc_report $::env(REPORTS_DIR)/eco_drc.rpt
antenna_rounds routed

# Three rounds ended with 475 pins at or over a limit on t43; with the extra
# rounds for limits taken in turns, 15 rounds in the same ten minutes
# ended with 413 on t43's routed database.
# The design repair of the rounds keeps 10% of the slew and load limits in
# hand, so that the nets that it mends do not end at the limit itself,
# where sign-off's own extraction may read them over it (43 pins over at
# sign-off against 44 without the margins, on t91's routes in run t93).
repair_routed_timing -rounds 8 -more_rounds -setup_margin $::env(IXF_ECO_SETUP_MARGIN) -hold_margin $::env(IXF_ECO_ROUNDS_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $rules] -route_args $route_args -design_args [list -slew_margin 10 -cap_margin 10]

report_state rounds

# Hold round. The rounds judge hold on the max rules' parasitics at both
# corners, which read the clock's wire-heavy tree slower at the fast corner
# than sign-off's min-rule extraction does: s19 missed hold by 0.111 ns at
# ff on the AXI read data, where axi_clk's root carries 1.37 ns of delay
# cells. Here each corner gets its own extraction, and each endpoint that
# is still under the hold margin gets a delay cell in front of it, placed
# at the endpoint so that it drives a short wire; repair_timing -hold put
# its buffers at the drivers of long nets, whose slew then reached 2.4 ns
# (run t75). Endpoints with less than 1.5 ns of setup are left to the
# report, since a delay cell costs about 0.6 ns at the slow corner.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
proc extract_corners {label} {
  foreach {corner kind} {slow max fast min} {
    extract_parasitics -ext_model_file $::rules_dir/rules.openrcx.sky130A.$kind.calibre
    write_spef $::env(REPORTS_DIR)/eco_${label}_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(REPORTS_DIR)/eco_${label}_$corner.spef
  }
  report_state $label
}
extract_corners corners

set block [ord::get_db_block]
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    dict set pins [$net getName] [lsort [lmap term [$net getITerms] {list [[$term getInst] getName] [[$term getMTerm] getName]}]]
  }
  return $pins
}
set hold_cell sky130_fd_sc_hd__dlygate4sd3_1
set drive_cell sky130_fd_sc_hd__buf_4
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}
set endpoints {}
set skipped 0
foreach path [find_timing_paths -path_delay min -slack_max $::env(IXF_ECO_HOLD_MARGIN) -group_path_count 1000 -endpoint_path_count 1] {
  set pin [$path pin]
  set setup [get_property $pin slack_max]
  puts "hold round endpoint [get_full_name $pin] hold [format %.3f [get_property $pin slack_min]] setup [format %.3f $setup]"
  if {$setup > 1.5} {
    lappend endpoints [get_full_name $pin]
  } else {
    incr skipped
  }
}
utl::info FLW 949 "[llength $endpoints] endpoints under the hold margin take a delay cell, $skipped have too little setup"
set drc_report $::env(REPORTS_DIR)/eco_drc.rpt
proc drc_count {file} {
  set count 0
  if {[file exists $file]} {
    set report [open $file]
    while {[gets $report line] >= 0} {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $report
  }
  return $count
}

# The round is a trial: its detailed route, for a few dozen nets in a spine
# whose global routes overflow, can fail to converge (1,469 violations at
# its first pass and 1,628 at its last, t108), and is then taken back.
if {[llength $endpoints] > 0} {
  begin_trial
  set before [net_pins]
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend placed $inst
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  foreach name $endpoints {
    set inst [$block findInst [file dirname $name]]
    set iterm [$inst findITerm [file tail $name]]
    lassign [$iterm getAvgXY] - x y
    set load [get_pins $name]
    set driver [net_driver [$iterm getNet]]
    # A tile pin lies above the bus band, where no rows are, so a delay
    # cell placed there lands below the band and drives the band's wire
    # (2.6 ns of slew in run t78). For a tile pin both cells go to the
    # driver instead, the delay cell feeding a buffer that drives the wire.
    if {[[$inst getMaster] isBlock] && $driver ne ""} {
      lassign [$driver getAvgXY] - x y
      set drive [insert_buffer -buffer_cell $drive_cell -load_pins $load \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name hold_drive -net_name hold_drive]
      set load [get_pins [get_full_name $drive]/A]
    }
    insert_buffer -buffer_cell $hold_cell -load_pins $load \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name hold_delay -net_name hold_delay
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  # Only nets whose pins changed are routed again.
  set changed 0
  dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  utl::info FLW 947 "$changed nets routed again after the hold round"
  global_route -end_incremental
  set hold_report $::env(REPORTS_DIR)/eco_hold_drc.rpt
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $hold_report
  set left [drc_count $hold_report]
  if {$left > 0} {
    end_trial -undo
    utl::warn FLW 972 "the hold round's detailed route left $left violations: the round is taken back"
  } else {
    end_trial -keep
    set drc_report $hold_report
    extract_corners hold
  }
}

# The hold round and the timing rounds route nets again: once more on those.
if {[antenna_rounds final] > 0} {
  extract_corners antenna
}

# router violations left after the last detailed route, for the flow's gate
set violations [drc_count $drc_report]
set metrics [open $::env(REPORTS_DIR)/eco_route.json w]
puts $metrics "{\"detailedroute__route__drc_errors\": $violations}"
close $metrics
utl::info FLW 941 "$violations router violations left after the ECO"

write_db $::env(IXF_ECO_OUTPUT)
