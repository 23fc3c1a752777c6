t01: first full-size placement of the top
=========================================

The top's first synthesis (16,193 cells, tiles as boxes) was placed in a
2,350 by 1,880 um outline with the tile abstract of the time (537.74 by
489.60 um), the SRAMs in two rows and the sensor at its spot. Placement and
the clock tree ran. Global routing stopped before it began::

  [ERROR DRT-0073] No access point for u_sensor/code[9] (thermal_sensor).

The same held for ``enable``.

Cause. The sensor's pins are met4 stubs on its south edge. The first and
the last have a met4 obstruction 0.30 um beside them that, merged with the
obstruction band above the pins, is wider than 3 um, and met4 then needs
0.40 um of spacing. Only the outer two pins are hit. The fix belongs in the
sensor's LEF (0.40 um between the outer pins and the obstruction). Until it
is made, our runs read a scratch copy with those two rectangles pulled back
by 0.10 um.

The floorplan check found three more faults in this run. The macro placer
had moved every macro onto its own grid, by up to 0.82 um, so the tile
gaps came to 40.02 um, the lower SRAM row's channel to 59.85 um, and the
sensor stood 0.82 um east of the blockages computed for it, with 28 cells
in the ring. The macros are now placed exactly at positions that we round
onto the site grid and row edges ourselves, and the check passed on t02.

============================= ========= =========
Figure                        t01       t02
============================= ========= =========
tile gaps (um)                40.02     39.56
lower SRAM channel (um)       59.85     62.18
cells in the sensor ring      28        0
check (passed / failed)       13 / 8    20 / 0
============================= ========= =========
