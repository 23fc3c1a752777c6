# A good top layout spoiled in seven ways that the floorplan rule check must
# catch: the sensor 30 um east of its spot, tile 2 mirrored, a cell in the
# sensor ring, the met2 blockage over the ring taken away, a row of sites
# laid into the west bus channel, a met2 wire of a foreign net across the
# sensor and one middle repeater of the returning chain moved onto tile 2.

set block [ord::get_db_block]

set sensor [$block findInst u_sensor]
$sensor setPlacementStatus PLACED
lassign [$sensor getLocation] x y
$sensor setLocation [expr {$x + [ord::microns_to_dbu 30]}] $y

set tile [$block findInst u_tile2]
set box [$tile getBBox]
$tile setPlacementStatus PLACED
$tile setOrient MY
$tile setLocation [$box xMin] [$box yMin]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
    set box [$sensor getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMin] - [ord::microns_to_dbu 10]}] [$box yMin]
    break
  }
}

foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "met2"} {
    odb::dbObstruction_destroy $obstruction
  }
}

set row [lindex [$block getRows] 0]
set channel_x [ord::microns_to_dbu 100]
set channel_y [ord::microns_to_dbu [expr {[lindex [ord::get_die_area] 3] * 0.6}]]
odb::dbRow_create $block spoiled_row [$row getSite] $channel_x $channel_y R0 HORIZONTAL 100 \
  [[$row getSite] getWidth]

set sensor_box [$sensor getBBox]
set crossing [$block findNet rst_n]
set wire [odb::dbWire_create $crossing]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer met2] ROUTED
set crossing_x [expr {([$sensor_box xMin] + [$sensor_box xMax]) / 2}]
$encoder addPoint $crossing_x [expr {[$sensor_box yMin] - [ord::microns_to_dbu 30]}]
$encoder addPoint $crossing_x [expr {[$sensor_box yMax] + [ord::microns_to_dbu 30]}]
$encoder end

set middles {}
foreach inst [$block getInsts] {
  if {[regexp {^chain_middle[0-9]*$} [$inst getName]]} {
    lappend middles [$inst getName]
  }
}
set repeater [$block findInst [lindex [lsort $middles] 0]]
$repeater setPlacementStatus PLACED
lassign [$repeater getLocation] x y
$repeater setLocation [expr {$x + [ord::microns_to_dbu 50]}] $y
