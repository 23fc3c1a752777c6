# Floorplan geometry of ixf_top, shared by the hooks and the rule check

# Every figure is in um. The die, the core and the tile's size come from
# the database, because the tile flow sets the tile's outline.

set die [ord::get_die_area]
set ::fp(die_w) [expr {[lindex $die 2] - [lindex $die 0]}]
set ::fp(die_h) [expr {[lindex $die 3] - [lindex $die 1]}]
set ::fp(site_w) 0.46
set ::fp(row_h) 2.72

# The core is the die less 10 um, on whole sites and rows, as the floorplan
# makes it. It is computed here, because a layout read back from DEF takes
# its core from the rows, which the cell-free areas cut.
set inset 10.0
set ::fp(core_lx) [expr {ceil($inset / $::fp(site_w) - 1e-6) * $::fp(site_w)}]
set ::fp(core_ly) [expr {ceil($inset / $::fp(row_h) - 1e-6) * $::fp(row_h)}]
set ::fp(core_ux) [expr {$::fp(core_lx) + floor(($::fp(die_w) - $inset - $::fp(core_lx)) / $::fp(site_w) + 1e-6) * $::fp(site_w)}]
set ::fp(core_uy) [expr {$::fp(core_ly) + floor(($::fp(die_h) - $inset - $::fp(core_ly)) / $::fp(row_h) + 1e-6) * $::fp(row_h)}]

# sizes of the macros
# the widest gap of at most 40 um on the site grid
set ::fp(tile_gap) [expr {floor(40.0 / $::fp(site_w)) * $::fp(site_w)}]
set ::fp(sram_w) 479.78
set ::fp(sram_h) 397.5
set ::fp(sram_channel) 60.0
set ::fp(sensor_w) 120.0
set ::fp(sensor_h) 90.0
set ::fp(sensor_ring) 20.0

set tile_master [[ord::get_db] findMaster ixf_tile]
if {$tile_master eq "NULL"} {
  utl::error FLW 900 "no ixf_tile abstract is loaded"
}
set ::fp(tile_w) [ord::dbu_to_microns [$tile_master getWidth]]
set ::fp(tile_h) [ord::dbu_to_microns [$tile_master getHeight]]

# Macros go on the site grid in x and on row edges in y.
proc snap_x {x} {
  return [expr {ceil($x / $::fp(site_w) - 1e-6) * $::fp(site_w)}]
}
proc snap_y {y} {
  set rows [expr {ceil(($y - $::fp(core_ly)) / $::fp(row_h) - 1e-6)}]
  return [expr {$::fp(core_ly) + $rows * $::fp(row_h)}]
}

# tile row along the north edge, centred
set row_w [expr {4 * $::fp(tile_w) + 3 * $::fp(tile_gap)}]
set ::fp(tile_lx) [snap_x [expr {($::fp(die_w) - $row_w) / 2.0}]]
set ::fp(tile_ly) [expr {$::fp(core_uy) - $::fp(tile_h)}]
set ::fp(tile_ux) [expr {$::fp(tile_lx) + $row_w}]

# A 20 um column of rows beside each end of the tile row, 10 um off the
# tiles, holds the repeaters of the returning chain.
set ::fp(repeater_column) 30.0

# A third column in the gap between tiles 1 and 2, 10 um off both, holds a
# repeater halfway along each returning wire. The gap's met4 strap feeds
# its rails.
set middle_x [expr {$::fp(tile_lx) + 2 * $::fp(tile_w) + $::fp(tile_gap)}]
set ::fp(middle_column) [list [expr {$middle_x + 10.0}] $::fp(tile_ly) \
  [expr {$middle_x + $::fp(tile_gap) - 10.0}] $::fp(core_uy)]

# SRAM band: the lower row unturned, the upper row turned by 90 degrees
set ::fp(lower_ly) $::fp(core_ly)
set ::fp(upper_ly) [snap_y [expr {$::fp(lower_ly) + $::fp(sram_h) + $::fp(sram_channel)}]]
set ::fp(band_uy) [expr {$::fp(upper_ly) + $::fp(sram_w)}]

# sensor centred at 65% of the width and 40% of the height
set ::fp(sensor_cx) [expr {0.65 * $::fp(die_w)}]
set ::fp(sensor_cy) [expr {0.40 * $::fp(die_h)}]
set ::fp(sensor_lx) [snap_x [expr {$::fp(sensor_cx) - $::fp(sensor_w) / 2.0}]]
set ::fp(sensor_ly) [expr {$::fp(core_ly) + $::fp(row_h) * round(($::fp(sensor_cy) - $::fp(sensor_h) / 2.0 - $::fp(core_ly)) / $::fp(row_h))}]
set ::fp(keepout) [list \
  [expr {$::fp(sensor_lx) - $::fp(sensor_ring)}] \
  [expr {$::fp(sensor_ly) - $::fp(sensor_ring)}] \
  [expr {$::fp(sensor_lx) + $::fp(sensor_w) + $::fp(sensor_ring)}] \
  [expr {$::fp(sensor_ly) + $::fp(sensor_h) + $::fp(sensor_ring)}]]

# Spine and bus channels. The register file, writeback and schedule sit
# under tiles 1 and 2, in rows below a bus band of 190 um that carries the
# buses along the tiles' south pins, cell-free but for its lowest rows. The
# buses to tiles 0 and 3 run west and east in cell-free channels. The rows
# below the west channel hold the issue logic beside the core ports, and
# those below the east channel only buffers.
set ::fp(spine_ly) $::fp(band_uy)
set ::fp(spine_uy) $::fp(tile_ly)
set ::fp(channel_h) 340.0
set ::fp(bus_band_h) 190.0
set ::fp(spine_lx) [expr {$::fp(tile_lx) + $::fp(tile_w) + $::fp(tile_gap) / 2.0}]
set ::fp(spine_ux) [expr {$::fp(tile_lx) + 3 * $::fp(tile_w) + 2.5 * $::fp(tile_gap)}]
set ::fp(channel_ly) [expr {$::fp(tile_ly) - $::fp(channel_h)}]

# The west channel is 75 um lower than the east one. Its rows give the
# issue logic about 48,000 um2 more, and the spine's upper rows and the
# channel under tile 0 then keep room for the repairs (run t73).
set ::fp(west_channel_h) 265.0
set ::fp(west_channel) [list $::fp(core_lx) [expr {$::fp(tile_ly) - $::fp(west_channel_h)}] \
  $::fp(spine_lx) $::fp(tile_ly)]
set ::fp(east_channel) [list $::fp(spine_ux) $::fp(channel_ly) $::fp(core_ux) $::fp(tile_ly)]
set ::fp(east_strip) [list $::fp(spine_ux) $::fp(spine_ly) $::fp(core_ux) $::fp(channel_ly)]
# The band's lowest 27.2 um keep rows for buffers only. The design repair
# after placement buffers the bus nets into tiles 1 and 2 where the rows
# end below the band, with about 1,700 buffers of 18,000 um2 in all; in
# the spine's own top rows they took the sites that the antenna repair and
# the ECO's timing rounds need beside the spine's gates
# (runs/t110_bus_band_buffers.rst).
set ::fp(band_buffer_h) 27.2
set ::fp(bus_band) [list $::fp(spine_lx) [expr {$::fp(tile_ly) - $::fp(bus_band_h) + $::fp(band_buffer_h)}] \
  $::fp(spine_ux) $::fp(tile_ly)]
set ::fp(band_buffers) [list $::fp(spine_lx) [expr {$::fp(tile_ly) - $::fp(bus_band_h)}] \
  $::fp(spine_ux) [expr {$::fp(tile_ly) - $::fp(bus_band_h) + $::fp(band_buffer_h)}]]

# Tiles 0 and 3 have their clock, reset, scan and configuration pins in the
# middle of their south edges, from 218 to 310 um along them, over the bus
# channels. A row island of 120 by 50 um under each group gives the clock
# tree and the buffers of those pins sites close to them.
set ::fp(pin_island_w) 120.0
set ::fp(pin_island_h) 50.0
set ::fp(pin_island_x) 200.0

# south-east corner for the AXI slave, the loader and the sensor interface
set ::fp(axi_lx) [expr {$::fp(core_lx) + 4 * $::fp(sram_w) + 3 * $::fp(sram_channel)}]
