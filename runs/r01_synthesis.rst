r01: first synthesis and cell counts
====================================

The first synthesis of both levels used the slow corner, registers kept as
written and scan flops barred. The tile was synthesized alone, and the top
with the tile and the sensor as boxes. The RTL was still being written, so
we synthesized again once it and the constraints had settled. Both sets of
figures are below.

================================ ======== ======== ==========
Level                            Cells    Flops    Area (um2)
================================ ======== ======== ==========
tile, first                      14,920   2,785    142,876
tile, with the constraints       15,439   2,785    146,154
top's own, first                 15,762   3,997    166,009
top's own, with the constraints  16,023   4,000    166,468
four tiles and the top           77,779   15,140   751,084
tile at five rows                19,102   3,317    179,523
top's own at five rows           16,086   4,001    166,382
four tiles and the top, 5 rows   92,494   17,269   884,476
================================ ======== ======== ==========

The top's counts leave out its eight SRAMs, the sensor and the four tiles.
The tile holds 20 clock gates, and the top 19.

The plan expects about 20,000 cells a tile and 105,000 in all at four
rows. The tile came out 23% under that and the whole block 26% under. The
flops match the plan's estimate (about 2,900 at four rows), so the
difference lies in the logic. After placement, with scan flops, port
buffers and repair, the tile holds about 21,300 cells and 187,000 um2,
which is closer to the plan's area.

The synthesis estimate of the tile missed the clock by 0.48 ns::

  Note: [FLOW-040] 15432 cells, 2785 of them registers, area 146217.7; the
  clock of 8.98 ns is missed by 0.48 ns, by an estimate of the layout

The worst path of the estimate ran from a configuration register through
row 0's input mux, its slice and carry chain to the row register (9.5 ns).
Placement repaired it (r03), so no RTL change was asked for.

The package went to five rows after these counts (r07). The last three
lines of the table are from that synthesis, with the top taking the
tile's slow timing view.

Not checked here: the top was synthesized with its RTL still in progress
and, in the first run, scratch constraints.
