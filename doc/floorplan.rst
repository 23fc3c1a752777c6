Floorplan
---------

The top is a rectangle of 2,450 by 2,040 um (1.20:1, 5.00 mm2). The four
tiles sit in one row along the north edge, the eight context SRAMs fill the
south band in two rows with the sensor among them, and the spine between
the two holds the register file, issue, writeback and schedule and carries
the operand, result and core buses. The top's logic gets rows only where it
belongs, and the rest of the die is cell-free, so the buses keep their
tracks. The layout scripts find every macro by its cell and place it from
the figures below, and they read the tile's size from its abstract, so a
new tile outline moves the row without an edit. The outline was frozen
with the RTL (see Outline rule).

.. code-block:: text

    north +---------------------------------------------------------------+
          |R| tile0      | tile1      | tile2      | tile3             |R|
          +---------------------------------------------------------------+
          | west bus channel |bus band, no cells but | east bus channel   |
    core  |  (no cells)  [i] |buffer rows at its foot|  (no cells)  [i]   |
    ports +------------------+  register file,       +--------------------+
    west  | issue logic      |  writeback, schedule  | buffers only       |
          +---------------------------------------------------------------+
          | U0 R90 | U1 MXR90 | U2 R90 |  [sensor]  | U3 MXR90 | AXI,    |
          |        channel between the rows (buffers)           | loader  |
          | L0 R180   | L1 MX     | L2 R180   | L3 MX      |              |
    south +---------------------------------------------- AXI pins ------+

    R: repeater columns of the returning chain    [i]: row islands

Outline rule
~~~~~~~~~~~~

The outline is summed from the synthesized areas of the frozen RTL with the
utilizations that the requirements give. The tile figure is the tile
flow's outline, which it sizes at 58% from the tile's synthesized area
(179,727 um2, 19,218 cells), in whole rows of a fixed width. The top's
figure is its synthesis (16,923 cells, 171,192 um2) with the scan flops
that replace its 4,049 registers (6.26 um2 more each), at 55%.

========================================== =============== ==========
Part                                       Basis           Area (mm2)
========================================== =============== ==========
Four tiles at 58%                          537.74 x 598.40 1.287
Eight SRAMs, macro and 30 um halo          0.25 each       2.000
Sensor with its 20 um ring                 160 x 130 um    0.021
Top's own cells at 55%                     196,539 um2     0.357
Three channels between tiles               39.56 x 598.40  0.071
Sum by the plan's rule                                     3.736
Two bus channels                           2 x 638 x 340   0.434
Bus band under tiles 1 and 2               1,154 x 190     0.219
Sum with the bus channels                                  4.389
========================================== =============== ==========

By the plan's rule alone the block needs 3.74 mm2, which at 1.25:1 is
2,161 by 1,729 um. That outline cannot hold the tile row, which is
4 x 537.74 + 3 x 39.56 = 2,269.6 um wide, nor the 812 wires that cross
the spine at its worst cut (see Spine), so the bus channels and the band
join the sum: 4.39 mm2, or 2,342 by 1,874 um at 1.25:1. The width is then
set by the tile row, with a column of the returning chain's repeaters and
room for its vias beside each end (about 90 um), so it is 2,450 um. The
height is the stack from south to north: 10 (core margin) + 940 (SRAM
band) + 10 (row cut above the SRAMs) + 280 (the spine's rows) + 190 (bus
band) + 598.4 (tiles) + 10 = 2,038.4 um, which we round to 2,040 um. At
that width 1.25:1 would give 1,960 um, 80 um short of the stack, because
the SRAM band's two rows are as tall as the SRAMs are.

The frozen outline is 2,450 by 2,040 um (1.20:1, 5.00 mm2), under the
7 mm2 limit, with the tile at 537.74 by 598.40 um (0.322 mm2).

Utilization of the top's logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We measure the top's utilization as its standard-cell area as placed
(repair buffers included, taps left out) over the rows that its logic may
use. Cell-free areas have no rows, and rows kept for buffers under soft
blockages (below) are not counted. The rule check holds the placed top to
55 +- 5%.

================================= =========== =========== ======== ===========
Rows                              Rows (um2)  Cells (um2) Fill     t62 (fill)
================================= =========== =========== ======== ===========
Spine                             322,031     170,861     53.1%    57.4%
Issue rows below the west channel 128,923     58,069      45.0%    53.8%
South-east corner (AXI, loader)   18,545      7,621       41.1%    48.6%
Band south of the sensor ring     7,576       2,416       31.9%    33.2%
All rows for logic                477,381     238,968     50.1%    55.9%
================================= =========== =========== ======== ===========

Figures are from run t73 at placement, the floorplan that s19 signs. The
last column gives t62's, the same netlist and tile on the release's
floorplan, before the west channel was lowered by 75 um. The issue rows
grew from 80,331 um2, and the logic that moved into them took about
14,000 um2 off the spine's rows. Synthesis alone (192,209 um2 with the
scan flops) fills 40.3% of the rows, and the repair buffers make up the
rest. The spine carries every bus, so its buses get the cell-free band
above its rows (see Spine).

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
                  (1,592.5, 816.0 um), its lower edge on the nearest row
                  edge, 1.24 um low
================= ===================================================

Tile *t* reads SRAMs 2t and 2t+1, so each pair sits under its own tile,
one in each row, and its configuration bus runs straight north. The upper
row is turned so that three SRAMs fit west of the sensor and one east of
it.

The sensor keeps a 20 um ring free of cells. The ring and the sensor carry
a hard placement blockage and a routing blockage on met1, met2 and met3,
and the rows under them are cut, including a row whose rail only touches
the blockage, so that no tap or rail lands there. Around every other macro
the rows are cut 10 um back from its edge.

Rows and cell-free areas
~~~~~~~~~~~~~~~~~~~~~~~~

``cell_free.tcl`` lists the areas from the geometry and the placed macros,
the macro placement turns them into blockages, and the rule check holds a
layout to the same list. Hard blockages cut the rows under them. Soft
blockages keep their rows for the clock tree and the repair's buffers,
which need sites on their way, while the placer keeps its logic out.

=================================== ========== ========================================
Area                                Rows       Reason
=================================== ========== ========================================
spine under tiles 1 and 2           logic      register file, writeback, schedule,
                                               class registers
rows below the west channel         logic      issue logic beside the core ports
band south of the sensor ring, 30um logic      sensor interface
south-east corner, 60 um beside     logic      AXI slave and the loader's SRAM side
the channel between the SRAM rows
west bus channel, 265 um            none       buses to tile 0, core ports
east bus channel, 340 um            none       buses to tile 3
bus band under tiles 1 and 2, upper none       buses along the tiles' south pins
162.8 um of its 190 um
gaps between tiles, tile row        none       chain hops, returning chain's vias
margins beyond the repeater columns
SRAM gaps that only address pins    none       address and control wires
face, slot around the sensor
rows below the east channel         buffers    buffers of tile 3's buses
bus band's lowest 27.2 um           buffers    buffers of the buses into tiles 1 and 2
upper row's data channels, channel  buffers    read data, clock tree between the
between the SRAM rows                          spine and the SRAM band
islands of 120 by 50 um under the   buffers    clock and pin buffers of tiles 0 and 3,
pin groups of tiles 0 and 3                    whose pins lie over the bus channels
three repeater columns, 20 um       chain only returning chain's repeaters, at its ends
                                               and halfway; the free sites hold fixed
                                               decap and fill cells
=================================== ========== ========================================

The islands exist because the tree reached the clock pins of tiles 0 and 3
from 260 um away at first, with a slew of 2.3 ns (run t12).

Returning chain
~~~~~~~~~~~~~~~

The chain returns from tile 3's east edge to tile 0's west edge, 2.3 mm.
Each of its 133 wires gets a ``buf_16`` at each end and one halfway, and a
diode at the input that ends each half. They are placed before global
placement in three columns of rows, one beside each end of the tile row
and one in the middle of the gap between tiles 1 and 2, and the two halves
are kept free of buffers (dont_touch), so that the router takes them
straight over the tiles on met5, the only layer that the tiles leave free.
Left to the repair, its buffers landed in the spine, and the wires wove
through the register file (runs t08 and t09).

The repeater halfway is there because of the wire's length. A straight
2.3 mm met5 wire loads its ``buf_16`` with about 0.5 pF, and even with
every wire on met5 the western inputs reached 1.24 ns against the slew
limit of 0.75 ns (t49). A half has half the load and a quarter of the
wire's own delay. On t73 (the middle column with the floorplan below)
the ECO left 9 chain pins over the limit, at 0.77 to 0.79 ns, against 175
on t48. All of them are on three eastern halves that leave their straight
met5 track. The halves are held to met4 and met5 (over the tiles that
leaves met5), and the global router counts met5 at its full capacity,
since an adjustment of 0.05 rounds its two tracks a gcell row over the
tiles down to one (t49). ``fastroute.tcl`` also asks for 0.05 below the
tile row, but the database keeps no region adjustment, so only the ECO,
which sources the file again, applies it. Global routing ran with met5 at
full capacity everywhere on t72, t73 and s19.

The columns take nothing else. Open to the repair, they held 177 and 175
of its buffers on t38, on tile 0's and tile 3's operand and result nets,
whose wires then crossed the tiles on met5 beside the chain. From t40 on
the columns' free sites are filled with fixed decap and fill cells before
global placement, and from t41 on the chain's wires carry a length limit
of 5% over the straight way between the columns, which the routers take
first (detailed routing in 8 minutes on t41, against 34 on t40).

That needs the tile's chain pins spread over its height at least one met5
pitch (3.4 um) apart, and ``chain_in[k]`` at the height of
``chain_out[(k + 32) mod 128]``, since the top turns the chain word by one
lane on each hop (``chain_in[128..132]`` at the height of
``chain_out[128..132]``). Every hop across a gap is then a straight wire,
and the returning wire keeps its pin's height from end to end. Over the
tile row met5 has 143 tracks between the grid's straps, and the chain takes
133 of them. The rule check counts one repeater of each wire in each
column and nothing else there but the diodes, fill and taps.

Pins
~~~~

============================== ================ ===========================
Ports                          Edge             Span
============================== ================ ===========================
core_*, clk, rst_n             west             beside the west bus channel
s_axi_*, sensor_alarm,         south            east of the lower SRAM row
axi_clk, axi_rst_n
scan_*, test_mode              east             the spine's height
============================== ================ ===========================

Spine
~~~~~

The spine runs from the top of the SRAM band (950 um) to the tile row
(1,431 um). Its rows take the lower 280 um, above a 10 um cut over the
SRAMs, and a bus band of 190 um lies above them, under tiles 1 and 2,
cell-free but for its lowest 27.2 um, whose rows take only buffers. The
west bus channel, 265 um high, and the east one, 340 um high, continue
the band under tiles 0 and 3.

The band's height comes from the wires that cross the worst cut, the gap
between tile 0 and tile 1. Every operand bit is one net to all four tiles,
so it crosses each cut once. Tile 0's results run east to the writeback,
and the core ports enter at the west edge. The returning chain crosses
over the tiles on met5 and no longer counts here.

=============================== ========== ==========
Wires at the cut                Tile 0/1   Tile 2/3
=============================== ========== ==========
Operands A, B and C             384        384
Results of the tile beyond      128        128
Core ports (163 in, 137 out)    300        0
Sum                             812        512
=============================== ========== ==========

The channel carries them east to west on met1, met3 and met5. With no rows
there are no rails, so met1 keeps all its tracks. On met5 one VSS and VDD
pair of 1.6 um straps every 54.4 um takes about 2 of 16 tracks. We count
80% of the tracks as usable, as the global router does.

======= ========== ============= ================
Layer   Pitch (um) Tracks per um Usable per um
======= ========== ============= ================
met1    0.34       2.94          2.35
met3    0.68       1.47          1.18
met5    3.40       0.257         0.21
Sum                              3.74
======= ========== ============= ================

So 812 wires need 217 um of band. We take 190 um, because the spine's rows
below add their own tracks at 55% fill. The rows hold the spine's logic,
about 180,000 um2 as placed in t19, which at 55% over the spine's width of
1,154 um needs 284 um, and the die's rounding gives 280 um.

That count held for t48 and no further. A top whose placement moved by a
few hundred cells, from a change of the tile's timing views alone, failed
global routing in the spine's upper rows, the band and the channels under
tiles 0 and 3 (t55, t60). Runs t63 to t73 then moved the band and the
channels (``runs/t63_t74_spine.rst``). A taller band over fewer rows
failed (t64, band 220 um, 59 gcell edges short), and rows added under
tiles 0 and 3 gave the most room: with both channels at 190 um, t60's
case routed with 197 tracks of congestion against 4,835 (t67). So the
rows run out first, not the band. The spine's rows are about 59% full at
placement and 68% after the repairs.

Rows added on both sides took the fill of the rows for logic to 33% to
46%, outside the utilization rule, and the east strip drew almost no
logic when it was opened to it (5,000 um2 on t65). So only the west
channel is lowered, by 75 um. The issue logic gets 48,000 um2 more rows
beside the core ports and tile 0, the rows for logic are 50.1% full at
placement, and t73 routed with no gcell edge short and no router
violation.

The design repair after placement buffers the bus nets into tiles 1 and 2
where the rows end below the band: about 1,700 buffers of 18,000 um2. In
the spine's own top rows they filled 97% of the sites at placement and
99% after the ECO (t109), so that the antenna repair had no site for a
diode or a repeater beside the spine's gates. The band's lowest 27.2 um
(ten rows) therefore keep rows for buffers only, and the spine's top rows
end the ECO at 45 to 95% (t110, ``runs/t110_bus_band_buffers.rst``).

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
pair crosses both. Cell-free areas have no rows and so no rails, and the
met4 and met5 straps run over them.

The static IR budget is 2% at the top and 2% at the sensor's supply pins.
It is judged by the sign-off command on the routed layout and has not been
run yet.

Clock tree
~~~~~~~~~~

``clk`` enters on the west edge and the tree builder reaches about 3,900
registers, the eight SRAMs and the four tiles' clock pins. A tile's timing
view counts its own tree, 1.88 to 2.04 ns at the slow corner, into every
arc from its ``clk`` pin. The builder reads that insertion delay from the
view and hangs each tile's pin about 2 ns ahead of the top's registers,
so that the tile's registers and the top's line up. The view must
therefore come from the tile's routed database, because a view from its
placement has no insertion and a pin capacitance of 1.13 pF.

The tiles' branches are short and the registers' branches are deep, so
the registers gain more delay than the tiles once the wires are routed.
After the tree, our hook (``tile_clock.tcl``) measures the mean arrival of
the top's registers and puts delay cells in front of each tile's pin until
the tile's registers sit 0.5 ns after that mean. The 0.5 ns is useful skew
on purpose. The paths into the tiles (register-file read and operand bus)
take nearly the whole cycle, and the tiles' results reach the writeback
with over a nanosecond to spare. For example, in t24 the registers' mean
was 4.90 ns before the repair, so tile 0's pin was aimed at 4.90 - 2.04 +
0.5 = 3.36 ns, and one ``clkdlybuf4s25_2`` moved it from 2.57 to 3.24 ns.

``axi_clk`` enters on the south edge and its own tree reaches about 150
registers of the AXI slave, whose words cross to and from the loader's
``clk`` registers. Built on its own it sat 4 ns ahead of ``clk``'s
registers at ss (t38). From t40 on ``axi_clock.tcl`` puts delay cells
between its port and its tree after the trees are built, until the two
means meet on placement's wires. On the routed wires ``clk``'s tree grows
more than the delay cells, and s12 (t43) put the ``axi_clk`` registers
0.78 ns ahead of ``clk``'s mean at ss, 0.37 ns at tt and 0.20 ns at ff.

In the ECO, ``clock_reaim.tcl`` steps the tiles' and ``axi_clk``'s delay
cells along ladders of cells of one width on the extracted wires, while a
step brings a pin nearer its aim and costs no setup or hold slack. On t41
and t43 no step paid, and ``axi_clk``'s cells were at the top of their
ladder. The re-aim therefore adds a ``clkdlybuf4s50_2`` beside the port
while the ``axi_clk`` registers are more than 0.33 ns (about half a cell)
short of ``clk``'s mean, places it legally and routes its two nets again.
On t48 one cell was added, and s17 puts the ``axi_clk`` registers 0.10 ns
after ``clk``'s mean at ss, 0.12 ns at tt and 0.13 ns at ff.

Routing
~~~~~~~

We checked the arrangement by placing the top's synthesized netlist at full
size, building the clock tree and routing it. The runs are recorded in
``runs/`` (t01 to t48). Runs t12 to t22 read a copy of the tile abstract
whose chain pins are spread and ordered as above, and from t23 on the top
reads the tile's own abstract, which has them so, and its timing views
from its routed database.

================================= ========= ========= ========= ========= ========= ========= ========= =========
Figure                            t18       t21       t25       t33       t38       t43       t48       t73
================================= ========= ========= ========= ========= ========= ========= ========= =========
die (um)                          2450x2040 2450x2040 2450x2040 2450x2040 2450x2040 2450x2040 2450x2040 2450x2040
fill of the rows for logic        35.4%     56.4%     56.6%     56.2%     56.2%     56.6%     56.6%     50.1%
clock-tree WNS, functional (ns)   +0.221    +0.209    +0.139    +0.070    +0.326    +0.640    +0.640    +0.585
global-route WNS, functional (ns) -0.540    -1.088    -1.266    -0.140    -1.785    +0.368    +0.368    +0.102
routed WNS, functional (ns)       --        --        -0.220    -0.125    +0.063    +0.329    +0.297    +0.301
total congestion (tracks)         1,919     1,926     3,613     1,382     1,920     2,054     2,054     1,696
gcell edges over capacity         0         0         0         0         0         0         0         0
router violations                 --        --        0         0         0         0         0         0
================================= ========= ========= ========= ========= ========= ========= ========= =========

The total congestion counts tracks over the router's adjusted capacity
(met1 to met3 at 80%, met4 at 90%, met5 at 95%, and at 100% on t73). From t18 on no gcell
edge holds more wires than it has tracks. The clock-tree WNS is after our
repair against the built tree, at placement's wire estimates. From t25 on a setup repair on the
global routes sizes cells (``post_global_route.tcl``), and the routed WNS
uses the router's own extraction, after the ECO from t36 on. The flow's
own repair after global routing stays off, because its buffers for sharper
edges into the tiles overflowed the router around tile 3 (t23). The
detailed router needs two passes: the first leaves a few hundred faults in
the spine, and the second clears them once the antenna repair has run.
t25 closed that way but t27 and t29 did not, with 2,407 and more faults in
the spine's upper rows. From t33 on, with the register file's read
addresses kept once per lane and ``scan_en`` held in the flow, global
routing ends with about half of t25's congestion, and every routed top
has closed (t33, t35, t36, t38, t40 to t43, t46, t48). t38's global-route WNS is
one path out of a tile through an undersized gate, which the ECO mends.
From t41 on the routed WNS is the ECO's, with the kit's max extraction
rules and cut resistances, as at sign-off's slow corner. Release 1.0
handed on t48's layout, which is t43's up to routing, with the ECO's extra
rounds and the delay cell at ``axi_clk``'s root. t73 has the lower west
channel, the middle column of chain repeaters, the tile with buffered
chain pins and the buffered SRAM outputs, and s19 built it again from
its commit.

Static IR drop at the sensor and across the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the SoC the chip's grid meets our met5 supply straps where they reach
the die's west and east edges. The sign-off's IR analysis therefore feeds
each supply net at one point at each end of every met5 strap (the
``sources`` lists of the top configuration's ``[power]`` table), and not
over the whole strap. ``make power-sources`` writes these lists from the
top's final DEF, so they must be written again whenever the grid or the
outline changes.

``make check-ir-drop`` reads the voltage files of the top's and the tile's
sign-off runs and takes the supply from the run. It finds the node of each
supply pin of ``u_sensor`` at the pin's position from the DEF and the
sensor's LEF, and judges the VDD drop and the VSS rise there against 2%.
For each tile it adds the top's drop at that tile's supply pins (share
2.0%) to the tile's own worst drop (share 1.0%) and judges the sum against
3% per rail. A miss fails unless ``signoff/pending`` lists its key
(``ir_sensor_vdd``, ``ir_top_share_vss``, ``ir_levels_vdd`` and so on), and
a missing file, column or pin node, or a line that does not parse, fails
as well. ``make check-ir-drop-selftest`` feeds it a sensor pin at 1.70 V
and a voltage file without its Voltage column.

The analysis gives each macro supply pin one node, joined to every shape of
the pin, so a tile's figure is close to the mean over its 57 pin shapes.
The top's worst node anywhere bounds every shape, so on t48 the sum stays
under 1.29% even at a tile's worst shape.

Results on the routed top of t48 (s17), fed at the die's edges, at the
typical corner (1.80 V), with the tile's run s15:

=================================== ======= ======= =====
Figure                              VDD     VSS     Limit
=================================== ======= ======= =====
Sensor pins                         0.695%  0.698%  2%
Top at the tile pins (worst tile)   0.598%  0.611%  2.0%
Tile's own run                      0.010%  0.008%  1.0%
Sum of the levels (worst tile)      0.608%  0.619%  3%
Top's worst node (u_ctx_sram4)      1.281%  1.244%  2.0%
=================================== ======= ======= =====

Fed over the whole length of every strap, the routed top of t25 showed
0.05% at its worst, so the feed points matter far more than the grid
below them. The worst nodes are the upper row's turned SRAMs, which reach
the grid only through the one met5 pair laid on their south ring segments.

Keep-out and utilization on the final layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-keepout-final`` runs the floorplan rule check on the top's
final DEF and judges the cells in the sensor ring, its hard placement
blockage and the wires of foreign nets on met1 to met3 over the sensor and
its ring. The flow's final report deletes every routing obstruction before
it writes the final DEF, so the routing blockages are judged on the placed
DEF only (``make check-floorplan``), and on the final layout the wire rule
stands in for them.

``make check-utilization-final`` judges the tile's utilization on its final
DEF and prints the top's figure. The top's rule holds only the placed
layout, because the repairs after placement add buffers that the outline
rule never counted.

============== ========== ========== ========
Level          Placed     Final      Rule
============== ========== ========== ========
Tile           56.8%      57.7%      58 +- 3
Top's rows     56.6%      68.2%      55 +- 5, placed only
============== ========== ========== ========

The top's figures are those of t48.

Open points
~~~~~~~~~~~

The frozen outline routes with no router violation and passes DRC, LVS
and setup at sign-off (t73, s19). These points stay open:

#. Hold across clk to axi_clk. s19 missed hold at ff by 0.111 ns on 18
   endpoints of the AXI read data, since the ECO judged hold on max-rule
   parasitics alone while axi_clk's root carries four delay cells. The
   ECO now ends with a hold round, each corner on its own extraction and
   a delay cell at each endpoint under the margin (commit 9e65a6a): on
   s19's routed database it met hold at sign-off at +0.027 ns (t76,
   ``runs/t76_t77_hold.rst``). A cell for a tile pin now sits at the
   net's driver with a buffer that drives the bus band's wire, since no
   rows lie under the band (t79, ``runs/t78_t79_reset_mend.rst``, hold
   +0.023 ns at sign-off). Closed.

#. Halves of the returning chain. On t73, 42 of the 133 eastern
   halves missed their length hold and 6 left met4 and met5, down into
   the band under tile 2 and the east channel, while every western half
   kept both. Their detours begin in global routing (28 eastern guides
   below the tile row, none western). On s24 (t95's layout) three halves,
   each a ``buf_16`` driving 1.15 mm on met4 and met5 with a diode at its
   far end, leave 8 pins at 0.754 to 0.791 ns. Routes laid on met5 for
   the halves before the router runs are the next step.
#. Long nets in the spine. The global routes take many of the spine's
   long nets along met1 and met2, whose resistance is about six times
   that of met3 and met4, and the band and the channels have no rows for
   repeaters. The flow therefore repairs slew and load on the global
   routes (``post_global_route.tcl``), with margins of 15%, before the
   setup repair and after the hold repair, and the layout tool's repairs
   give no buffers against crosstalk, which no limit asks for and which
   would fill the spine's rows (``tools/top_repair.tcl``). The first
   global route of t95's placement ends 180 tracks over the router's
   capacity with no gcell edge short, and s24 leaves 25 pins over the slew
   limit at ss, none over 0.802 ns (``runs/t90_t97_spine_repair.rst``).
   Four output nets of tile 1 (0.757 to 0.802 ns) come from the tile's own
   output cells over 250 to 300 um of wire, with no row near the tile's
   pins.
#. met5's capacity below the tile row. ``fastroute.tcl`` asks for an
   adjustment of 0.05 there, but the flow sources the file at the
   floorplan and the database keeps layer adjustments alone, so global
   routing runs with met5 in full everywhere and only the ECO, which
   sources the file again, applies it. The file's comment now says so
   (commit cf6d126); the setting stays, as t73's layout was judged with it.
#. Utilization rule. The top's rows for logic are 49.0% full at
   placement on t95 (233,703 of 477,381 um2), outside the rule, which
   stands open on the pending list; the repair after placement adds no
   buffers against crosstalk. A west bus channel 20 um taller took
   13,884 um2 of rows away and the fill to 51.1% (t97), but the issue
   logic then moved into the spine and detailed routing did not converge.
   Taking away rows that the placer leaves empty, with a new layout and
   sign-off, is the next step.