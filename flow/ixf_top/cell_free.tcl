# Cell-free areas of the top, from the geometry and the placed macros

# Hard blockages over these areas also cut the rows (tapcell.tcl), so the
# top's logic is placed only where the floorplan gives it rows, and the rule
# check holds a layout to the same list.

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# side of an SRAM that its data pins face
proc data_side {inst} {
  lassign [box_of $inst] x1 y1 x2 y2
  set pin [[$inst findITerm {dout0[0]}] getBBox]
  set px [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set py [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  set sides [list south [expr {$py - $y1}] north [expr {$y2 - $py}] \
    west [expr {$px - $x1}] east [expr {$x2 - $px}]]
  return [lindex [lsort -real -stride 2 -index 1 $sides] 0]
}

# row island under the pin group of tile t
proc pin_island {t} {
  set x1 [expr {$::fp(tile_lx) + $t * ($::fp(tile_w) + $::fp(tile_gap)) + $::fp(pin_island_x)}]
  return [list $x1 [expr {$::fp(tile_ly) - $::fp(pin_island_h)}] \
    [expr {$x1 + $::fp(pin_island_w)}] $::fp(tile_ly)]
}

proc west_to_east {insts} {
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts]
}

# Named boxes {name {x1 y1 x2 y2}} in microns.
proc cell_free_areas {block} {
  set lower {}
  set upper {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_1kbyte_1rw1r_32x256_8"} {
      continue
    }
    regexp {u_ctx_sram([0-9]+)} [$inst getName] -> k
    if {$k % 2} {lappend lower $inst} else {lappend upper $inst}
  }
  set lower [west_to_east $lower]
  set upper [west_to_east $upper]
  if {[llength $lower] != 4 || [llength $upper] != 4} {
    error "cell-free areas need four SRAMs in each row"
  }

  # Bus channels and the bus band under tiles 1 and 2 carry the buses, the
  # gaps between tiles the chain's hops, and the tile row's margins, but for
  # a column of the chain's repeaters, the returning chain. The gap between
  # tiles 1 and 2 keeps its middle for the returning chain's repeaters.
  set areas [list bus_band $::fp(bus_band)]
  foreach side {west east} t {0 3} {
    lassign $::fp(${side}_channel) x1 y1 x2 y2
    lassign [pin_island $t] ix1 iy1 ix2 iy2
    lappend areas ${side}_channel_a [list $x1 $y1 $ix1 $y2]
    lappend areas ${side}_channel_b [list $ix2 $y1 $x2 $y2]
    lappend areas ${side}_channel_c [list $ix1 $y1 $ix2 $iy1]
  }
  lappend areas west_margin [list $::fp(core_lx) $::fp(tile_ly) \
    [expr {$::fp(tile_lx) - $::fp(repeater_column)}] $::fp(core_uy)]
  lappend areas east_margin [list [expr {$::fp(tile_ux) + $::fp(repeater_column)}] $::fp(tile_ly) \
    $::fp(core_ux) $::fp(core_uy)]
  for {set t 0} {$t < 3} {incr t} {
    set x1 [expr {$::fp(tile_lx) + ($t + 1) * $::fp(tile_w) + $t * $::fp(tile_gap)}]
    set x2 [expr {$x1 + $::fp(tile_gap)}]
    if {$t == 1} {
      lassign $::fp(middle_column) column_x1 - column_x2
      lappend areas tile_gap_1_west [list $x1 $::fp(tile_ly) $column_x1 $::fp(core_uy)]
      lappend areas tile_gap_1_east [list $column_x2 $::fp(tile_ly) $x2 $::fp(core_uy)]
    } else {
      lappend areas tile_gap_$t [list $x1 $::fp(tile_ly) $x2 $::fp(core_uy)]
    }
  }

  # Gaps between SRAMs of one row that no data pins face take only address
  # and control wires.
  foreach row [list $lower $upper] {
    for {set i 1} {$i < [llength $row]} {incr i} {
      set west [lindex $row [expr {$i - 1}]]
      set east [lindex $row $i]
      if {[data_side $west] eq "east" || [data_side $east] eq "west"} {
        continue
      }
      lassign [box_of $west] - y1 x1 y2
      set x2 [lindex [box_of $east] 0]
      if {$x2 - $x1 <= 2 * $::fp(sram_channel)} {
        lappend areas "sram_gap_[$west getName]" [list $x1 $y1 $x2 $y2]
      }
    }
  }

  # The slot between the upper row and the sensor keeps rows only in the
  # SRAM data channels beside it and in a band south of the ring, which
  # holds the sensor interface.
  set slot_lx [expr {[lindex [box_of [lindex $upper 2]] 2] + $::fp(sram_channel)}]
  set slot_ux [expr {[lindex [box_of [lindex $upper 3]] 0] - $::fp(sram_channel)}]
  lassign $::fp(keepout) ring_x1 ring_y1 ring_x2 ring_y2
  set sensor_band 30.0
  lappend areas slot_south [list $slot_lx $::fp(upper_ly) $slot_ux [expr {$ring_y1 - $sensor_band}]]
  lappend areas slot_west [list $slot_lx $ring_y1 $ring_x1 $::fp(band_uy)]
  lappend areas slot_north [list $ring_x1 $ring_y2 $ring_x2 $::fp(band_uy)]
  lappend areas slot_east [list $ring_x2 $ring_y1 $slot_ux $::fp(band_uy)]

  # The south-east corner keeps rows for the AXI slave and the loader only
  # beside the channel between the SRAM rows, through which the loader
  # reaches every SRAM's port.
  set lower_uy [lindex [box_of [lindex $lower 0]] 3]
  set between [expr {($lower_uy + $::fp(upper_ly)) / 2.0}]
  set loader_rows_h 60.0
  lappend areas south_east_low [list $::fp(axi_lx) $::fp(core_ly) $::fp(core_ux) \
    [expr {$between - $loader_rows_h / 2.0}]]
  lappend areas south_east_high [list $::fp(axi_lx) [expr {$between + $loader_rows_h / 2.0}] \
    $::fp(core_ux) $::fp(band_uy)]
  return $areas
}

# Areas whose rows are kept for the clock tree and the repair's buffers,
# which need sites on the way between the spine and the SRAM band, while a
# soft blockage keeps the placer's logic out. Named boxes as above.
proc buffer_only_areas {block} {
  set lower {}
  set upper {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_1kbyte_1rw1r_32x256_8"} {
      continue
    }
    regexp {u_ctx_sram([0-9]+)} [$inst getName] -> k
    if {$k % 2} {lappend lower $inst} else {lappend upper $inst}
  }
  set lower [west_to_east $lower]
  set upper [west_to_east $upper]

  # The upper row's data channels lead from the spine down to the channel
  # between the rows, which holds the read flip-flops of all eight SRAMs.
  # A channel that two SRAMs share is one box.
  set areas {}
  set last_x2 ""
  foreach inst $upper {
    lassign [box_of $inst] x1 y1 x2 y2
    switch [data_side $inst] {
      east {
        lappend areas "channel_[$inst getName]" [list $x2 $y1 [expr {$x2 + $::fp(sram_channel)}] $y2]
        set last_x2 [expr {$x2 + $::fp(sram_channel)}]
      }
      west {
        set from [expr {$x1 - $::fp(sram_channel)}]
        if {$last_x2 ne "" && $last_x2 >= $from - 1.0} {
          set areas [lreplace $areas end end [lreplace [lindex $areas end] 2 2 $x1]]
        } else {
          lappend areas "channel_[$inst getName]" [list $from $y1 $x1 $y2]
        }
        set last_x2 ""
      }
    }
  }

  # The channel between the SRAM rows carries the loader's wires to every
  # port. The read flip-flops settle nearer the tiles that they feed, so its
  # rows are kept for buffers.
  lassign [box_of [lindex $lower 0]] - - - lower_uy
  lappend areas between_rows [list $::fp(core_lx) $lower_uy $::fp(axi_lx) $::fp(upper_ly)]

  # rows below the east channel, for the buffers of tile 3's buses, and the
  # islands under the pin groups of tiles 0 and 3
  lappend areas east_strip $::fp(east_strip)
  # the bus band's lowest rows, for the buffers of the buses into tiles 1 and 2
  lappend areas band_buffers $::fp(band_buffers)
  lappend areas pin_island_0 [pin_island 0] pin_island_3 [pin_island 3]

  # columns of the chain's repeaters
  lappend areas west_repeaters [list [expr {$::fp(tile_lx) - $::fp(repeater_column)}] \
    $::fp(tile_ly) $::fp(tile_lx) $::fp(core_uy)]
  lappend areas east_repeaters [list $::fp(tile_ux) $::fp(tile_ly) \
    [expr {$::fp(tile_ux) + $::fp(repeater_column)}] $::fp(core_uy)]
  lappend areas middle_repeaters $::fp(middle_column)
  return $areas
}
