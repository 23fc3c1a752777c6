# Chain pin buffers, then the scan chains stitched by location

# chain pins
# Every chain_in pin gets a receiver and every chain_out pin a driver on the
# nearest free site inside the edge, fixed there and held with the net to the
# pin. Left to the repair, the wire to the capture flip-flops ended up on the
# chain_in pin (up to 114 fF in the slow view), and some chain_out drivers
# sat 500 um in from their pins. Port buffering has already put one cell on
# each of these ports, and that cell is reused here, so no port gets a
# second buffer.
set chain_receiver sky130_fd_sc_hd__buf_4
# The driver is the outer half of an inverter pair, whose inner half the
# placer and the repair place and size to drive the wire from the last row.
# In a trial with a buffer at the pin, that buffer came behind the repair's
# own inverter pair, and chain_out missed its budget by 0.067 ns after
# routing. An inv_4 drives the 20 fF of chain_out's load with 0.10 ns of
# slew at ss, and stays under the slew limit up to about 170 fF, should the
# top buffer a hop.
set chain_driver sky130_fd_sc_hd__inv_4
set chain_inner_inverter sky130_fd_sc_hd__inv_2

set block [ord::get_db_block]
set db [ord::get_db]

# Fixed cells so far, by row, as {x_min x_max} spans in database units
set ::chain_pin_sites [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    dict lappend ::chain_pin_sites [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Places the cell of one chain pin on the free site nearest the pin,
# in the rows nearest the pin's height, searching inward from the edge.
proc place_at_pin {block bterm inst} {
  global chain_pin_sites
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [[$inst getMaster] getWidth]

  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($row_y - $pin_y) > 3 * ([$box yMax] - [$box yMin])} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set last [expr {[$row getSiteCount] - ($width + $site_width - 1) / $site_width}]
    set inward [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
    set spans [expr {[dict exists $chain_pin_sites [$box yMin]] ? [dict get $chain_pin_sites [$box yMin]] : {}}]
    for {set step 0} {$step <= $last} {incr step} {
      set x [expr {[$box xMin] + ($inward > 0 ? $step : $last - $step) * $site_width}]
      set clear 1
      foreach span $spans {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set distance [expr {abs($x + $width / 2 - $pin_x) + abs($row_y - $pin_y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $row $x]
        }
        break
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 960 "no free site near pin [$bterm getName]"
  }
  lassign $best distance row x
  set y [[$row getBBox] yMin]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend chain_pin_sites $y [list $x [expr {$x + $width}]]
  return $distance
}

# The cell that port buffering put on a chain port, or one of the pair of
# inverters that global placement may have made of it
proc port_cell {bterm} {
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    utl::error FLW 961 "[$bterm getName] has [llength $iterms] cells on its net, not one port buffer"
  }
  set cell [[lindex $iterms 0] getInst]
  set master [[$cell getMaster] getName]
  if {[regexp {__(buf|clkbuf)_[0-9]+$} $master]} {
    return [list buffer $cell]
  }
  if {[regexp {__(inv|clkinv)_[0-9]+$} $master]} {
    return [list inverter $cell]
  }
  utl::error FLW 963 "[$bterm getName] is met by [$cell getName], a $master, not a port buffer"
}

set receiver [$db findMaster $chain_receiver]
set driver [$db findMaster $chain_driver]
set inner_inverter [$db findMaster $chain_inner_inverter]
set new_cells 0
set distances {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set base [string map {\[ _ \] {}} $port]
  if {[string match {chain_in\[*} $port]} {
    lassign [port_cell $bterm] kind cell
    if {$kind eq "buffer"} {
      $cell swapMaster $receiver
    } else {
      # a receiver of its own ahead of the inverter pair
      set inverter_pin [lindex [[$bterm getNet] getITerms] 0]
      set inner_net [odb::dbNet_create $block ${base}_received]
      $inverter_pin disconnect
      $inverter_pin connect $inner_net
      set cell [odb::dbInst_create $block $receiver ${base}_receiver]
      [$cell findITerm A] connect [$bterm getNet]
      [$cell findITerm X] connect $inner_net
      incr new_cells
    }
  } elseif {[string match {chain_out\[*} $port]} {
    lassign [port_cell $bterm] kind cell
    if {$kind eq "buffer"} {
      # The buffer becomes an inverter pair: the inner one where the buffer
      # was placed, the outer one at the pin.
      set source [[$cell findITerm A] getNet]
      lassign [$cell getLocation] x y
      odb::dbInst_destroy $cell
      set inner [odb::dbInst_create $block $inner_inverter ${base}_predriver]
      set middle [odb::dbNet_create $block ${base}_to_driver]
      [$inner findITerm A] connect $source
      [$inner findITerm Y] connect $middle
      $inner setLocation $x $y
      $inner setPlacementStatus PLACED
      set cell [odb::dbInst_create $block $driver ${base}_driver]
      [$cell findITerm A] connect $middle
      [$cell findITerm Y] connect [$bterm getNet]
      incr new_cells 2
    } else {
      $cell swapMaster $driver
    }
  } else {
    continue
  }
  lappend distances [place_at_pin $block $bterm $cell]
  set_dont_touch [get_cells [$cell getName]]
  set_dont_touch [get_nets [[$bterm getNet] getName]]
}
global_connect
set farthest [ord::dbu_to_microns [tcl::mathfunc::max {*}$distances]]
utl::info FLW 962 "[llength $distances] chain pin cells fixed at their pins, the farthest [format %.2f $farthest] um from its pin; $new_cells cells added"

# Global placement ran before the pin cells moved, and left some of the last
# row's registers far from their drivers (chain_out up to 0.46 ns late after
# placement in a trial). An incremental pass lets the logic follow the fixed
# cells.
global_placement -incremental -timing_driven -routability_driven -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# scan chains
source $::env(IXF_FLOW)/common/scan.tcl

set flops [scan_flops_of_clock [get_ports clk]]
set scan_flops [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdf*"]
if {[llength $flops] != [llength $scan_flops]} {
  error "scan: [llength $scan_flops] scan flops, [llength $flops] of them on clk"
}

set scan_in {}
set scan_out {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  lappend scan_in [get_ports "scan_in\[$chain\]"]
  lappend scan_out [get_ports "scan_out\[$chain\]"]
}
scan_stitch $flops $scan_in $scan_out 700
