t05 and t06: the taller tile, and a larger die
==============================================

Between t03 and t05 the tile grew from 537.74 by 489.60 um to 537.74 by
598.40 um (its synthesized area rose from 146,154 to 179,523 um2), and the
top was synthesized again (16,137 cells, 3,997 registers). t05 kept the
2,450 by 1,960 um outline of t03, so the spine lost 109 um of height::

  met3    316175  189603  59.97%   3 /  0 / 8266
  Total  1695549  864264  50.97%  11 / 19 / 26927

The router's tightest window, (2,332, 1,352) to (2,360, 1,380) um, asked
for five times what it can fill, and 14.5% of the die was over capacity.

Horizontal congestion in the register file's part of the spine doubled,
and the tightest window moved to tile 3's south-east corner, where its
``chain_out`` wires turn down into the east margin. After the clock tree
the worst path was ``core_done_rd[0]`` at -0.210 ns. The floorplan check
passed all 20 rules on the placed design, and failed on 9 when the test
case spoiled it (sensor moved 30 um, tile 2 mirrored, a cell in the ring,
the met2 blockage removed).

t06 tried the obvious cure, 2,550 by 2,040 um (5.20 mm2), which gives the
spine 80 um more and the margins beside the tile row 130 um. Congestion
fell to 12,126 tracks, but the tightest window stayed at the chain pins
(812% at tile 0's west edge), and the west-edge outputs lost a further
1.0 ns after the clock tree because their flops sat farther from the
pins.

============================== ========= =========
Figure                         t05       t06
============================== ========= =========
die (um)                       2450x1960 2550x2040
spine height (um)              399       479
placed WNS, functional (ns)    -0.915    -0.629
clock-tree WNS (ns)            -0.210    -1.213
global route wire (m)          7.09      7.14
total congestion (tracks)      26,927    12,126
worst edge H / V (tracks)      11 / 19   25 / 31
============================== ========= =========

We kept 2,450 by 1,960 um in the flow. A larger die does not remove the
hot spots at the chain pins, which need the tile's pin order changed
first, and the outline is worked again after that. All runs from t02 on
read the scratch copy of the sensor's LEF (see t01). Detailed routing,
IR drop and the sign-off checks were not run on the top.
