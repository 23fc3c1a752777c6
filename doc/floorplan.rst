Floorplan
---------

The top is a rectangle of 2,450 by 1,960 um (1.25:1, 4.80 mm2). The four
tiles sit in one row along the north edge, the eight context SRAMs fill the
south band in two rows with the sensor among them, and the spine between
the two holds the register file, issue and writeback and carries the
operand, result, chain and core buses. The layout scripts find every macro
by its cell and place it from the figures below, and they read the tile's
size from its abstract, so a new tile outline moves the row without an
edit. The outline is not frozen yet (see Open points).

.. code-block:: text

    north +-------------------------------------------------------------+
          | tile0      | tile1      | tile2      | tile3               |
          +-------------------------------------------------------------+
    core  | bus channel  |  register file, issue,  | bus channel        |
    ports |  (no cells)  |  writeback (spine)      |  (no cells)        |
    west  +-------------------------------------------------------------+
          | U0 R90 | U1 MXR90 | U2 R90 |  [sensor]  | U3 MXR90 | AXI,   |
          | L0 R180   | L1 MX     | L2 R180   | L3 MX      | loader   |
    south +--------------------------------------------- AXI pins ----+

Outline rule
~~~~~~~~~~~~

The outline is summed from the trial areas with the utilizations that the
requirements give. The tile figure is the tile flow's outline, which it
sizes at 58% from the tile's synthesized area (179,523 um2 in its latest
run). The top's figure is the top's synthesis (16,137 cells, 167,188 um2)
with the scan flops that replace its 3,997 registers (6.26 um2 more each).

========================================== =============== ==========
Part                                       Basis           Area (mm2)
========================================== =============== ==========
Four tiles                                 537.74 x 598.40 1.287
Eight SRAMs, macro and 30 um halo          0.25 each       2.000
Sensor with its 20 um ring                 160 x 130 um    0.021
Top's own cells at 55%                     192,209 um2     0.349
Three channels between tiles               39.56 x 598.40  0.071
Two bus channels (below)                   2 x 638 x 260   0.332
Sum                                                        4.060
========================================== =============== ==========

At 1.25:1 the sum gives 2,253 by 1,803 um, which is too narrow for the
tile row. The row needs 4 x 537.74 + 3 x 39.56 = 2,269.6 um, and the
returning chain needs about 80 um beside it on each side (see Global
routing), so the width is 2,450 um and 1.25:1 gives 1,960 um. The stack
from south to north needs 10 (core margin) + 940 (SRAM band) + 260 (bus
channel) + 598.4 (tiles) + 10 = 1,818 um, so the spine is 140 um taller
than its channel. The block stays under the 7 mm2 limit. These figures rest
on trial outlines, and they are worked again when the outline is frozen at
RTL freeze.

Arrangement
~~~~~~~~~~~

Every macro lies on the site grid (0.46 um) with its lower edge on a row
edge (2.72 um). The core is inset about 10 um from the die.

================= ===================================================
Macro             Placement
================= ===================================================
u_tile0..3        R0, west to east, tops on the core's north edge, x
                  from 90.62 um in steps of 577.30 um (39.56 um gaps,
                  the widest on the site grid under 40 um)
u_ctx_sram1,3,5,7 lower row on the core's south edge, 539.78 um apart.
                  R180 and MX alternate, so that each pair turns its
                  address pins into the gap it shares, and the data
                  pins face north into a 62 um channel
u_ctx_sram0,2,4,6 upper row at 470.56 um, turned: R90 (data pins east)
                  and MXR90 (data pins west). U0 and U1 share one 60 um
                  channel, U2 faces the sensor slot, and U3 stands
                  60 um east of the sensor ring with its data pins
                  facing it
u_sensor          R0, centred at 65% of the width and 40% of the height
                  (1,592.5, 784.0 um), 0.9 um off after rounding
================= ===================================================

Tile *t* reads SRAMs 2t and 2t+1, so each pair sits under its own tile,
one in each row, and its configuration bus runs straight north. The upper
row is turned so that three SRAMs fit west of the sensor (they end at
1,323 um, 190 um short of the ring) and one east of it. The south-east
corner east of the lower row (330 um wide) and the slot around the sensor
take the AXI slave, the sensor interface and the loader.

The sensor keeps a 20 um ring free of cells. The ring and the sensor carry
a hard placement blockage and a routing blockage on met1, met2 and met3,
and the rows under them are cut, including a row whose rail only touches
the blockage, so that no tap or rail lands there. The bus channels and the
gaps between tiles carry hard placement blockages and have no rows. Around
every other macro the rows are cut 10 um back from its edge, which leaves
40 um of rows in each 60 um SRAM channel for the read-data flops.

Pins
~~~~

============================== ================ ===========================
Ports                          Edge             Span
============================== ================ ===========================
core_*, clk, rst_n             west             the spine's height
s_axi_*, sensor_alarm,         south            east of the lower SRAM row
axi_clk, axi_rst_n
scan_*, test_mode              east             the spine's height
============================== ================ ===========================

Spine and bus channels
~~~~~~~~~~~~~~~~~~~~~~

The spine runs from the top of the SRAM band (950 um) to the tile row
(1,349 um), 399 um high. The register file, issue and writeback sit in its
middle, under tiles 1 and 2, and the buses to tiles 0 and 3 run through
cell-free channels of 260 um directly under the tile row, west and east of
them. Below the channels 139 um of rows stay open for repeaters and the
loader.

The channel height comes from the wires that cross the worst cut, the gap
between tile 0 and tile 1. Every operand bit is one net to all four tiles,
so it crosses each cut once. Tile 0's results run east to the writeback,
the chain from tile 3 returns to tile 0 across the whole die, and the core
ports enter at the west edge.

=============================== ========== ==========
Wires at the cut                Tile 0/1   Tile 2/3
=============================== ========== ==========
Operands A, B and C             384        384
Results of the tile beyond      128        128
Chain from tile 3 to tile 0     133        133
Core ports (163 in, 137 out)    300        0
Sum                             945        645
=============================== ========== ==========

The channel carries them east to west on met1, met3 and met5. With the rows
cut there are no rails, so met1 keeps all its tracks. On met5 one VSS and
VDD pair of 1.6 um straps every 54.4 um takes about 2 of 16 tracks. We
count 80% of the tracks as usable, as the global router does with its 0.2
adjustment.

======= ========== ============= ================
Layer   Pitch (um) Tracks per um Usable per um
======= ========== ============= ================
met1    0.34       2.94          2.35
met3    0.68       1.47          1.18
met5    3.40       0.257         0.21
Sum                              3.74
======= ========== ============= ================

So 945 wires need 253 um, and we take 260 um. If the loader's output flops
sit east of the cut, tile 0's 69 configuration wires cross it too, and
1,014 wires then need 272 um, which the open rows below the channel make
up. Vertically, tile 0 takes about 600 pins on its south edge over 538 um,
and met2 and met4 offer about 2.5 usable tracks per um there.

Power grid
~~~~~~~~~~

The grid is met1 rails, met4 straps of 1.6 um every 54.4 um, and met5
straps in VSS and VDD pairs (1.6 um wide, 1.8 um apart) every 54.4 um,
which are the top's supply pins. The tiles bring VDD and VSS up on met4
straps and the lower-row SRAMs have upright met4 ring segments, so every
met5 pair that crosses them is joined by vias. The turned SRAMs have their
met4 ring segments lying east to west along their north and south edges,
and a met5 strap reaches them only when it lies exactly on one. The grid
script therefore reads the south segments of the upper row from the
database and sets the met5 offset so that one pair lies on them. The
sensor's VDD and VSS straps run 78 um north to south, so at least one met5
pair crosses both.

The static IR budget is 2% at the top and 2% at the sensor's supply pins.
It is judged by the sign-off command on the routed layout and has not been
run yet.

Global routing
~~~~~~~~~~~~~~

We checked the arrangement by placing the top's synthesized netlist at full
size, building the clock tree and routing it globally. The runs are
recorded in ``runs/`` (t01 to t06).

================================= ========= ========= ========= =========
Figure                            t02       t03       t05       t06
================================= ========= ========= ========= =========
die (um)                          2350x1880 2450x1960 2450x1960 2550x2040
tile height (um)                  489.6     489.6     598.4     598.4
margin beside the tile row (um)   30        80        80        130
placed WNS, functional (ns)       -1.545    -0.410    -0.915    -0.629
clock-tree WNS (ns)               -0.165    -0.759    -0.210    -1.213
total congestion (tracks)         48,203    13,667    26,927    12,126
================================= ========= ========= ========= =========

The bus channels route with little overflow, which confirms their height.
What overflows is elsewhere:

* The tile row's west and east edges, where the 133 chain wires from tile
  3 return to pins of tile 0 spread over the tile's whole height. Widening
  the margin from 30 to 80 um cut this sharply, but the router's worst
  window is still at tile 0's west edge.
* The gaps between tiles. The top rotates the chain by one lane on each
  hop, and with ``chain_in[k]`` and ``chain_out[k]`` at the same height
  every hop wire jogs 109 um (32 pins) up or down inside the 40 um gap.
* The register file in the middle of the spine, which is over its
  horizontal capacity where the spine is lower. It shrank when the
  placement density fell from 0.55 to 0.40 and grew again when the taller
  tile took 109 um from the spine (t05).

Open points
~~~~~~~~~~~

The outline is not ready to freeze, because global routing still overflows.
These changes come first, in this order:

#. The tile's ``chain_in`` pins ordered so that each faces the
   ``chain_out`` pin that feeds it on the previous tile (``chain_in[k]``
   beside ``chain_out[(k + 32) mod 128]``, carries, valid and variant
   straight), so that every hop is a straight wire across its gap.
#. Room for the returning chain. Either the top's met5 straps are kept off
   a band of the tile row's height so that the 133 wires cross the tiles on
   met5, or the margins stay at 80 um or more.
#. A taller spine if the register file still overflows. t06 shows that
   2,550 by 2,040 um (5.20 mm2) halves the congestion of t05, at the cost
   of longer paths to the west-edge ports.

Placed timing meets the 0.45 ns bar on the functional paths only in t03.
The worst placed paths run from the issue buffer's source fields through
the register-file read to tile 3's operand capture, 1.1 mm away. The
worst clock-tree paths end at west-edge outputs (``core_done_*``), whose
flops the placer keeps in the spine with the schedule that drives them.
