# Timing repair against the built tree, with the constraints read again so
# that the port budgets count from the propagated clock

set ::clock_tree_built 1
read_sdc $::env(IXF_FLOW_SDC)
set_propagated_clock [all_clocks]

source $::env(IXF_FLOW_DIR)/tile_clock.tcl
source $::env(IXF_FLOW_DIR)/axi_clock.tcl

estimate_parasitics -placement

# test_mode and scan_en are held at 0 by case analysis, which also keeps
# their nets from the design repair (test_mode reached the tiles' pins with
# 3.1 ns of slew in run s04). Their nets, through the port buffers, are
# repaired with the case lifted and every other net held, because a repair
# of all nets here put 1,900 buffers along the top edge of the spine and
# filled its rows to 85% (t31). The ECO repairs the rest on routed wires.
set block [ord::get_db_block]
# The flow gives ports under case analysis no input buffer, and the design
# repair does not buffer a net that a port drives, so test_mode reached the
# four tiles' pins and two reset muxes across the die on one wire (2.57 ns
# of slew on t40's routes). Each of the two ports gets a buffer beside its
# pin first, and the repair takes the tree from there.
foreach port {test_mode scan_en} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads [llength [$net getITerms]]
  if {$loads == 1 && [regexp {__(buf|inv)_} [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [$net getName] \
    -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
    -buffer_name ${port}_port -net_name ${port}_port
  utl::info FLW 937 "$port: a buffer beside the port ahead of its $loads loads"
}
source $::env(IXF_FLOW_DIR)/case_trees.tcl
set case_nets [case_tree_nets $block]
# The context SRAMs' data outputs drive their wires to the loader and the
# tiles' buses: five of them reached 32 fF on the routed wires against their
# 27.56 fF (s08), and 97 address and mask inputs were over the slew limit.
# Their nets get the same repair with margins, all but the clocks.
set sram_seen [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_sram_1kbyte_1rw1r_32x256_8"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL" && ![string match clk* [[$iterm getMTerm] getName]]} {
      dict set sram_seen $net 1
    }
  }
}
set sram_nets [dict keys $sram_seen]
set repaired [dict create]
foreach net [concat $case_nets $sram_nets] {
  dict set repaired $net 1
}
set held {}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && ![dict exists $repaired $net]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
# The margins stand in for the routed wires: with none, a scan_en buffer
# that met the limit here drove 104 pins with 2.5 ns of slew at sign-off
# (s07).
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 40 -cap_margin 40
set_case_analysis 0 [get_ports {test_mode scan_en}]
foreach net $held {
  $net setDoNotTouch 0
}
# Under case analysis the two trees carry no timed path, and the setup
# repair after the tree took out their buffers to save area: on t38 one
# buf_4 drove 85 scan enable pins (2.05 ns at sign-off s08) where the
# placed tree had 19. Their nets and cells are held through that repair.
lassign [hold_case_trees $block] tree_nets tree_cells
utl::info FLW 935 "repaired $tree_nets nets of test_mode and scan_en, held with $tree_cells cells, and [llength $sram_nets] nets of the SRAMs"

repair_timing_helper

# The trees are repaired once more on the cells' final places: on t41 one
# buf_2 of the scan_en tree came out of this step driving 14 scan enable
# pins spread over 490 by 400 um (46 by 17 um when placed), among them a
# clock gate that had moved 630 um, with 1.95 ns of slew at sign-off
# (s10). They stay held up to the end of the repair on the global routes.
estimate_parasitics -placement
repair_case_trees $block

# Leaves of the clock trees whose register pins the moves of this step
# left with slow edges get a stronger buffer. The tree builder aims its
# leaves at 163 ps at the slow corner; on t41 one leaf of axi_clk's tree
# drove three registers over 51 fF, 158 ps at tt at sign-off against
# 150 ps (s10).
set leaf_limit 0.17
set leaf_ladder {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set leaves 0
foreach clock_pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "is_clock == 1"] {
  if {[get_property $clock_pin slew_max] <= $leaf_limit} {
    continue
  }
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] 0]
  if {$driver eq ""} {
    continue
  }
  set cell [get_cells -of_objects $driver]
  while {[get_property $clock_pin slew_max] > $leaf_limit} {
    set at [lsearch $leaf_ladder [get_property [get_lib_cells -of_objects $cell] name]]
    if {$at < 0 || $at + 1 >= [llength $leaf_ladder]} {
      break
    }
    replace_cell $cell [lindex $leaf_ladder [expr {$at + 1}]]
    incr leaves
  }
}
utl::info FLW 939 "$leaves clock leaf buffers made stronger for edges over $leaf_limit ns"

detailed_placement
check_placement -verbose
