# Tiles, context SRAMs and the sensor, found by their masters

source $::env(IXF_FLOW_DIR)/geometry.tcl
set block [ord::get_db_block]

# The rows are still whole here, so the floorplan's core must match ours.
set core [ord::get_core_area]
foreach name {core_lx core_ly core_ux core_uy} value $core {
  if {abs($value - $::fp($name)) > 0.01} {
    utl::error FLW 906 "core edge $name is $value um, the geometry expects $::fp($name) um"
  }
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# The trailing number of an instance name orders the copies (u_tile2,
# u_ctx_sram5.u_macro).
proc copy_index {inst prefix} {
  if {![regexp "${prefix}(\[0-9\]+)" [$inst getName] -> index]} {
    utl::error FLW 901 "cannot tell the copy number of [$inst getName]"
  }
  return $index
}

# FIRM is the database's name for DEF's FIXED.
proc put {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list [snap_x $x] $y] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# tiles west to east along the north edge
set tiles [macros_of ixf_tile]
if {[llength $tiles] != 4} {
  utl::error FLW 902 "expected 4 tiles, found [llength $tiles]"
}
foreach inst $tiles {
  set t [copy_index $inst u_tile]
  set x [expr {$::fp(tile_lx) + $t * ($::fp(tile_w) + $::fp(tile_gap))}]
  put $inst $x $::fp(tile_ly) R0
}

# Tile t reads SRAMs 2t and 2t+1, so each pair sits under its tile, one in
# each row. Lower-row SRAMs face their data pins north into the channel
# between the rows, and each pair of neighbours turns its address pins into
# the gap they share. The upper row is turned so that three SRAMs fit west
# of the sensor and one east of it, and each turned SRAM faces its data pins
# into a 60 um channel: U0 and U1 share one, U2 and U3 face the sensor slot.
set pitch_lower [expr {$::fp(sram_w) + $::fp(sram_channel)}]
set pitch_upper [expr {$::fp(sram_h) + $::fp(sram_channel)}]
set ring_ux [lindex $::fp(keepout) 2]
set upper_x [list \
  $::fp(core_lx) \
  [expr {$::fp(core_lx) + $pitch_upper}] \
  [expr {$::fp(core_lx) + 2 * $pitch_upper}] \
  [expr {$ring_ux + $::fp(sram_channel)}]]
set upper_orient {R90 MXR90 R90 MXR90}
set lower_orient {R180 MX R180 MX}

set srams [macros_of sky130_sram_1kbyte_1rw1r_32x256_8]
if {[llength $srams] != 8} {
  utl::error FLW 903 "expected 8 context SRAMs, found [llength $srams]"
}
foreach inst $srams {
  set k [copy_index $inst u_ctx_sram]
  set column [expr {$k / 2}]
  if {$k % 2 == 0} {
    put $inst [lindex $upper_x $column] $::fp(upper_ly) [lindex $upper_orient $column]
  } else {
    set x [expr {$::fp(core_lx) + $column * $pitch_lower}]
    put $inst $x $::fp(lower_ly) [lindex $lower_orient $column]
  }
}

# U2 must end west of the sensor slot with room for its channel.
set u2_ux [expr {[lindex $upper_x 2] + $::fp(sram_h) + $::fp(sram_channel)}]
if {$u2_ux > [lindex $::fp(keepout) 0]} {
  utl::error FLW 904 "upper SRAM row runs into the sensor ring at x $u2_ux"
}

# sensor at the hot spot
set sensors [macros_of thermal_sensor]
if {[llength $sensors] != 1} {
  utl::error FLW 905 "expected one thermal_sensor, found [llength $sensors]"
}
set sensor [lindex $sensors 0]
put $sensor $::fp(sensor_lx) $::fp(sensor_ly) R0

# Sensor keep-out: no cell in the ring, and no wire on met1 to met3 over
# the sensor or its ring.
lassign $::fp(keepout) x1 y1 x2 y2
set keepout [odb::dbBlockage_create $block \
  [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
  [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
foreach layer_name {met1 met2 met3} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
}

# Cell-free areas. A cell in a gap between tiles could reach the spine only
# through the gap itself, since the tiles take met1 to met4.
source $::env(IXF_FLOW_DIR)/cell_free.tcl
foreach {name box} [cell_free_areas $block] {
  lassign $box x1 y1 x2 y2
  if {$x2 - $x1 >= 1.0 && $y2 - $y1 >= 1.0} {
    odb::dbBlockage_create $block \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
      [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
  }
}
foreach {name box} [buffer_only_areas $block] {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
  $blockage setSoft
}

