# Power grid: met1 rails, met4 and met5 straps, macros joined from met5

# supply pins of cells, SRAMs (vccd1, vssd1), tiles and the sensor
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|VDD|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|VSS|vssd1)$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Lowest met4 shape of one supply pin of an instance, in database units.
proc lowest_met4 {inst pin_name} {
  set lowest {}
  set transform [$inst getTransform]
  foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "met4"} {
        continue
      }
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      if {$lowest eq "" || [$rect yMin] < [lindex $lowest 0]} {
        set lowest [list [$rect yMin] [$rect yMax]]
      }
    }
  }
  return $lowest
}

# The turned SRAMs have their met4 supply ring segments lying east-west,
# along their north and south edges, so only a met5 strap laid exactly on a
# segment can reach them. The met5 straps come in VSS and VDD pairs whose
# offset puts one pair on the south segments of the upper SRAM row. Every
# other macro has upright met4 supply shapes that any met5 strap crosses.
set strap_width 1.6
set strap_pitch 54.4
set pair_gap 1.8
set turned_y {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8"
      && [lsearch {R90 MXR90 R270 MYR90} [$inst getOrient]] >= 0} {
    set vss [lowest_met4 $inst vssd1]
    set vdd [lowest_met4 $inst vccd1]
    lappend turned_y [expr {([lindex $vss 0] + [lindex $vss 1]) / 2}]
    set vdd_centre [expr {([lindex $vdd 0] + [lindex $vdd 1]) / 2}]
  }
}
if {[llength [lsort -unique $turned_y]] != 1} {
  utl::error FLW 910 "turned SRAMs do not share one row: [lsort -unique $turned_y]"
}
set vss_centre [ord::dbu_to_microns [lindex $turned_y 0]]
set vdd_centre [ord::dbu_to_microns $vdd_centre]
if {abs($vdd_centre - $vss_centre - $strap_width - $pair_gap) > 0.01} {
  utl::error FLW 911 "SRAM supply segments are not $pair_gap um apart as straps"
}
set core_ly [lindex [ord::get_core_area] 1]
set first [expr {$vss_centre - $core_ly}]
set met5_offset [expr {$first - $strap_pitch * floor($first / $strap_pitch)}]

# standard cell grid
define_pdn_grid -name top -voltage_domains CORE -pins met5
add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top -layer met4 -width $strap_width -pitch $strap_pitch -offset 13.6
add_pdn_stripe -grid top -layer met5 -width $strap_width -pitch $strap_pitch \
  -spacing $pair_gap -offset $met5_offset -starts_with GROUND
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# tiles, SRAMs and the sensor, joined where the met5 straps cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}
