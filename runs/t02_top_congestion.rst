t02 to t04: global routing of the first outline
===============================================

t02 placed the top in 2,350 by 1,880 um with 30 um between the tile row and
the core's west and east edges. After the clock tree and its repair the
worst path was a scan path (tile 0's ``scan_out`` to the port, -0.165 ns).
Global routing failed on congestion::

  met2   423354  205612  48.57%   0 / 38 / 13646
  Total 1554267  742916  47.80%  15 / 51 / 48203
  [ERROR GRT-0116] Global routing finished with congestion.

Only 48% of the tracks were used, so the die was not short of wire but
had hot spots. Counting the congestion report in 200 by 100 um bins showed
four: the register file and issue logic in the middle of the spine
(horizontal), the margins west of tile 0 and east of tile 3 (vertical,
where the 133 chain wires climb to pins spread over the tile's height),
the gaps between tiles (vertical) and the cells that the placer had put
there. The bus channels themselves were quiet.

For t03 we widened the die to 2,450 um, which leaves 80 um beside the tile
row on both sides, kept 1.25:1 (1,960 um), blocked the gaps between tiles
for cells and lowered the placement density from 0.55 to 0.40 to spread
the register file. Total congestion fell to 13,667 tracks. The remaining
hot spots are the tile row's west and east edges at the chain pins (the
router's worst window, at tile 0's west edge, asks for 631% of what it can
fill), the gaps between tiles and the two channels between the upper
SRAMs west of the sensor. The gaps carry the chain hops, which the top
rotates by one lane (32 bits, 109 um of pin pitch), so every hop wire jogs
up or down inside a 40 um gap. t04 halved the met5 straps over the die to
free met5 above the tiles for the returning chain; congestion did not
improve (14,608) and the change was taken back.

============================== ========= ========= =========
Figure                         t02       t03       t04
============================== ========= ========= =========
die (um)                       2350x1880 2450x1960 2450x1960
placement density              0.55      0.40      0.40
met5 pair pitch (um)           54.4      54.4      108.8
placed WNS, functional (ns)    -1.545    -0.410    --
clock-tree WNS (ns)            -0.165    -0.759    -0.767
global route wire (m)          6.21      6.59      6.65
total congestion (tracks)      48,203    13,667    14,608
worst edge H / V (tracks)      15 / 51   28 / 30   25 / 28
============================== ========= ========= =========

Placed WNS is before timing repair and holds ``test_mode`` at 0, as the
functional mode does (the flow's constraints leave it free, and paths from
it through the reset bypass read -1.5 ns). The clock-tree WNS is after the
flow's repair, with all paths. In t03 it is an output port path
(``core_done_rd``), which the lower density made longer.

Open. Congestion stays over the router's capacity, so the outline is not
ready to freeze. The chain pins are the main cause: if the tile's
``chain_in`` pins were ordered so that each faces the ``chain_out`` pin of
the previous tile that feeds it (``chain_in[k]`` beside
``chain_out[(k + 32) mod 128]``), every hop would be a straight wire across
the gap. The returning chain from tile 3 to tile 0 needs its own room, at
the tile row's edges or over it on met5. Detailed routing was not run.
