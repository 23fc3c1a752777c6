# Rows cut under the hard blockages, then taps

# The tap inserter cuts rows only around macros, so rows under the sensor
# ring and the bus channels are cut here. Otherwise taps and met1 rails
# would land in the keep-out. A row whose rail only touches the blockage
# is cut as well, because the met1 blockage over the ring would cut its
# rail off from the grid.
proc cut_rows_under {block blockage} {
  set box [$blockage getBBox]
  set reach [ord::microns_to_dbu 0.7]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] - $reach || [$row_box yMin] >= [$box yMax] + $reach
        || [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    set site [$row getSite]
    set site_w [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x [$row_box xMin]
    set row_y [$row_box yMin]
    set row_end [$row_box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {([$box xMin] - $row_x) / $site_w}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient HORIZONTAL \
        $west_sites $site_w
    }
    set east_x [expr {$row_x + (([$box xMax] - $row_x + $site_w - 1) / $site_w) * $site_w}]
    set east_sites [expr {($row_end - $east_x) / $site_w}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $row_y $orient HORIZONTAL \
        $east_sites $site_w
    }
  }
}

set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    cut_rows_under $block $blockage
  }
}

tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x 10 -halo_width_y 10
