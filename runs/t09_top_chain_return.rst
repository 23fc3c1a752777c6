t09 to t14: the returning chain, and rows for buffers
=====================================================

After t08 the worst horizontal overflow was in the spine, and the nets
there were mostly the returning chain. Describing the nets on the
congested edges of the spine (t09, 300 by 200 um around the register
file) by their logical driver and loads gave::

  3657  u_tile3/chain_out[] -> {u_tile0/chain_in[]}
    58  _17011_/Y -> {u_tile0/operand_b[]} {u_tile1/operand_b[]} ...

Cause. The chain returns from tile 3's east edge to tile 0's west edge,
2.3 mm. The placer's repair buffered each of its 133 wires about ten
times, and the only rows between the two ends were the spine's, so the
wires dived into the register file at every buffer.

Fix. ``chain_repeaters.tcl`` (before global placement) gives each wire one
``buf_8`` at each end, in a 20 um column of rows beside each end of the
tile row, and marks the wire between them and both repeaters dont_touch.
Both repeaters of a wire stand at the height of its pins, so the wire can
run straight over the tiles on met5, the only layer that the tiles leave
free. That needs the chain pins spread over the tile's height at least one
met5 pitch (3.4 um) apart, in the order of the rotation. The tile of r07
had them spread 4.08 um apart. The band of r09 (all 133 pins within 181 um)
has only 53 met5 tracks beside it, and t10 and t11 showed what follows:
with the repeaters at the pins the wires went back through the spine
(t10), and with the repeaters spread over the tile's height the 133 jogs
choked the tile row's margins (t11, 39,805 tracks). t12 on read a stand-in
abstract with the pins of r07 in the order of the rotation.

t12 also gave the west channel back its 260 um height, with the issue
logic in the rows below it beside the core ports, and kept the part of
the channel between the SRAM rows where the loader's wires enter it free.
Its clock tree then showed the other side of cell-free areas: the tiles'
clock pins sit over the bus channels, 260 um from the nearest row, and the
tree reached them with a slew of 2.3 ns::

  [INFO CTS-0901]  Latency 3387.6 - 4765.1 ps, skew 1377.4 ps,
  largest slew at a register 1879.5 ps, wire 159953 um

t13 and t14 therefore keep rows for buffers alone, under soft blockages
that keep the placer's logic out: the upper SRAM row's data channels, the
loader's entry, the rows below the east channel, the repeater columns
and, from t15, an island under the pin group of tiles 0 and 3. t14 also
narrowed the bus band under tiles 1 and 2 from 80 to 40 um and raised the
placement density from 0.60 to 0.65, because the spine was too full for
its logic: in t13, 361 register-file flip-flops sat in the west strip and
the schedule's slots in the south-east corner.

=============================== ========= ========= ========= ========= ========= =========
Figure                          t09       t10       t11       t12       t13       t14
=============================== ========= ========= ========= ========= ========= =========
chain pins (stand-in)           r07 rot.  r09 rot.  r09 rot.  r07 rot.  r07 rot.  r07 rot.
chain repeaters                 none      at pins   spread    at pins   at pins   at pins
placed WNS, all paths (ns)      --        -2.859    -2.574    -2.384    -2.688    -1.612
total congestion (tracks)       31,614    13,894    39,805    10,275    20,542    8,820
worst place                     spine     SRAM      tile 0    tile 3    tile 3    spine
                                          channel   corner    met5      corner
=============================== ========= ========= ========= ========= ========= =========

t09 tried a placement region (fence) for the register file, issue and
writeback. The placer fenced out every cell without a module name, the read
multiplexers among them, and buffered the split design to 138% more area,
so the region was dropped. The placed WNS of t10 to t14 is set by paths
from tile 3's result pins through unrepaired ``buf_1`` stages, which the
repair after the tree removes. In t14 that repair left +0.060 ns of setup
slack and 0.137 ns of hold slack at the placement's wire estimates. The
remaining overflow of t14 lies in the spine (about 4,500 tracks, mostly
operand wires crossing the register file's cells) and on met5 over tiles 0
and 1 (about 3,100), where the chain needs 133 of the 143 tracks.
