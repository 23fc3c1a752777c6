t15 to t22: the spine's height, and a bus band over its rows
============================================================

t14 placed the spine's logic only because the placer's timing passes had
buffered it to 48% more area and so spread it. t15 kept none of those
trial buffers (``-keep_resize_below_overflow 0``): the placed cells fell
from 340,000 to 236,000 um2, the schedule, the class registers and the
issue register came back into the spine, and the timing after the tree
and its repair was met (+0.055 ns functional, hold +0.150 ns). The
register file, now packed at the density target of 0.65, choked the
spine instead::

  Total  1800699  653553  36.29%  13 / 6 / 49314
  [WARNING GRT-1285] 2695 nets must cross the edge of the area from
  (669.3, 938.4) to (1193.7, 1352.4) um, but at these settings the router
  counts 2409 tracks across it

The nets on its congested edges were operand wires (about 8,000 edge
crossings), the register file's select lines (7,000) and tile 0's results
(4,300). t16 repeated t15 with the same figures, and t17 at a density of
0.50 still overflowed by 27,027 tracks in the spine.

Cause. At the cut between tile 0 and tile 1 the spine carries about 812
bus wires (384 operand bits, 128 results, 300 core ports) besides the
register file's own wiring, and 400 um of rows at 40 to 65% fill do not
have the tracks.

Fix. t18 made the die 80 um taller (2,450 by 2,040 um, 1.20:1), so the
spine is 480 um high. It routed globally with 1,919 tracks over the
adjusted capacity and no edge over the real one, but with its logic at 38%
of the spine's rows. t19 then split the spine by use: its logic rows take
the lower 280 um at 55%, and a cell-free bus band of 190 um above them
carries the buses under tiles 1 and 2, continued by 340 um channels under
tiles 0 and 3. The rows that the logic did not use were cut or kept for
buffers (the channel between the SRAM rows had 10% of its rows filled).
t19 overflowed by 4,306 tracks, mostly where the core ports' wires crossed
the issue logic's rows west of the spine. t21 moved the core ports beside
the west bus channel, so that their wires run in the channel. t20 tried a
partial blockage at half density over the spine's top rows and stopped in
detailed placement, because the taps under it count as placed in a
blockage.

================================= ========= ========= ========= ========= =========
Figure                            t15       t17       t18       t19       t21
================================= ========= ========= ========= ========= =========
die height (um)                   1,960     1,960     2,040     2,040     2,040
bus band over the spine (um)      40        40        80        190       190
density target                    0.65      0.50      0.50      0.60      0.60
fill of the rows for logic        --        --        35.4%     56.1%     56.4%
clock-tree WNS, all paths (ns)    -0.200    -0.196    -0.120    -0.476    +0.017
clock-tree WNS, functional (ns)   +0.055    -0.094    +0.221    -0.341    +0.209
hold after the tree (ns)          0.150     0.150     0.150     0.087     0.146
total congestion (tracks)         49,314    27,027    1,919     4,306     1,926
================================= ========= ========= ========= ========= =========

The clock-tree figures are after our repair against the built tree, at
the slow corner with placement wire estimates. Paths that start at
``scan_en`` set the all-paths figure (the flow's constraints leave it free
so that shift paths get repaired); the functional figure holds
``test_mode`` and ``scan_en`` at 0. Hold is the worst of both corners.

t21 routed globally with no gcell edge over its tracks::

  Total  1993804  751331  37.68%  6 / 5 / 1926
  [WARNING GRT-9012] 8% of the die asks for more than detailed routing can
  fill, up to 227% near (1297.2, 621.0) um. With 2782 tracks over 115% and
  0 gcell edges short of free tracks (0.3 tracks a crowded gcell), most
  such dies close.

Its timing at the global router's wire estimates is short, though: -1.088
ns functional (TNS -72.9 ns), hold +0.090 ns. The worst path runs from the
issue register through the register-file read to tile 3's operand capture
and is set by clock skew, not by the wire: the tree reaches tile 3's clock
pin at 3.87 to 4.28 ns and the issue register at 5.13 to 5.67 ns, against
a mean register arrival of 5.43 ns. After the tree at placement's
estimates the same pins lay at 3.15 to 3.48 and 3.99 to 4.41 ns (mean
4.25 ns). t22 tried to delay the tiles' clock pins after the tree with a
``clkdlybuf4s25_2`` or ``clkbuf_2`` each, placed below the pin, until they
came within 0.15 ns of the registers' mean. After one buffer every pin read
5.7 ns later (u_tile3/clk from 3.50 to 9.40 ns), far more than such a cell
delays, the repair then chased -4.1 ns, and the run was stopped and the
change taken back. Why the arrival jumps is not understood yet. The tiles'
clock pins need their delay, or a place on the register tree, before the
next run.

Not run: detailed routing, the fast corner's setup, IR drop and sign-off.
All these runs read a stand-in of the tile abstract (see t09) and the
tile's timing views of r09.
