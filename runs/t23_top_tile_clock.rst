t23 to t25: the real tile abstract, and the tiles' clock pins
=============================================================

t23 is the first top run on the tile's own abstract, with ``chain_in`` in
the order of the rotation and the chain pins 4.08 um apart from 20 um up
on both edges. The rule check passed on its placement, and the returning
chain kept its straight wires.

The tile's timing views
~~~~~~~~~~~~~~~~~~~~~~~

The views that the tile's build wrote were taken from its placed database,
not its routed one, so they carry no clock tree. Their ``clk`` pin has the
input capacitance of every flip-flop behind it and no insertion delay::

  pin("clk")  capacitance : 1.1347
  timing_type : max_clock_tree_path;  values("0.00000")

That explains the jump of t22. A ``clkdlybuf4s25_2`` or a ``clkbuf_2``
driving 1.13 pF takes about 6 ns, so each tile's pin came 5.7 ns later
after one cell. It also explains why the tree builder hung the tiles' pins
on short branches driven by a ``clkbuf_16`` with a slew of 1.7 ns. From
t23 on, the top reads views written by the same script from the tile's
routed database (``IXF_TILE_VIEWS``). Their ``clk`` pin has 0.044 pF and
an insertion delay of 1.88 to 2.04 ns at the slow corner (0.73 to 0.80 ns
at the fast one), and every arc counts from the tile's pin through its
tree. The tree builder honours that insertion and hangs the tiles' pins
about 2 ns ahead of the registers, as it should.

Global routing after the flow's repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

t23's clock tree and repair met timing except for 0.069 ns, but global
routing stopped::

  repair_design: Inserted 1292 buffers in 1190 nets.
  [INFO RSZ-9972] Found 324 net(s) into or over blocks that need sharper edges.
  [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 16531.
  [WARNING GRT-1285] 406 nets must cross the edge of the area from
  (1828.5, 1435.2) to (2450.0, 2040.0) um ... Macros there: u_tile3.
  [ERROR GRT-0232] Routing congestion too high.

The flow's repair after global routing buffered the chain hops and the
nets into the tiles for sharper edges than any limit asks (the worst
input slew was 0.711 ns against a limit of 0.75), and the router then
failed to fit the 1,300 buffers around tile 3. The flow's repair at this
stage is now off (``SKIP_INCREMENTAL_REPAIR``). The first global route
alone had 2,218 tracks over the adjusted capacity and no edge over its
real one.

Clock skew at the tiles
~~~~~~~~~~~~~~~~~~~~~~~

With the global router's wires, the setup paths from the issue register
through the register-file read into the tiles' operand capture missed by
up to 2.25 ns, and the paths out of the tiles kept 0.4 to 0.8 ns. The tree
had placed the tiles' pins where the builder aimed them, but the registers'
deeper branches grew by 1.0 ns under the global routes and the tiles'
shallow ones by 0.5 ns, so the tiles' registers sat 0.5 to 0.9 ns ahead of
the top's::

  clk register mean arrival: 6.313 ns over 3870 registers
  tile clock pin u_tile0/clk: 3.537 ns      (+ 2.04 ns inside the tile)
  tile clock pin u_tile3/clk: 3.413 ns

t24 adds ``tile_clock.tcl`` to the hook after the tree, ahead of the
repair. It reads the tile's insertion from its slow view, measures the
mean arrival of the top's registers, and puts ``clkdlybuf4s25_2`` cells in
front of each tile's pin, beside the cell that drives it, until the tile's
registers sit 0.5 ns after the top's mean. The 0.5 ns is useful skew
towards the tiles' capture, because the read and the operand bus take
nearly the whole cycle while the results leave the tiles with over a
nanosecond to spare. One cell a tile was enough (0.64 to 0.82 ns each)::

  [INFO FLW-0931] tile insertion 2.036 ns, tile clock pins aimed at 3.361 ns
  [INFO FLW-0932] u_tile0/clk: 2.565 ns before, 3.244 ns after 1 delay cells
  [INFO FLW-0932] u_tile3/clk: 2.567 ns before, 3.208 ns after 1 delay cells

After the tree the paths into the tiles then kept 0.14 to 0.61 ns and
those out of them 0.20 to 1.09 ns. Under the global routes the pins and
the registers' mean kept their distance (4.0 to 4.6 ns against 6.18 ns),
but the data paths into tiles 0 and 3 still missed by 2.2 ns. The small
buffers that the repair after the tree left on the operand bus drive the
longer global routes with slews of 0.8 ns.

t25 adds ``post_global_route.tcl``: a setup repair on the global routes
without new buffers, then a hold repair, and the router's incremental
pass. The setup repair removed 477 buffers, added 614 in place of others
and resized 3,816 cells. The incremental pass rerouted every net, and the
die then had 3,613 tracks over the adjusted capacity, again with no edge
over its real one.

========================================= ========= ========= ========= =========
Figure                                    t21       t23       t24       t25
========================================= ========= ========= ========= =========
tile abstract                             stand-in  real      real      real
tile delay cells                          --        --        1 each    1 each
clock-tree WNS, all paths (ns)            +0.017    -1.067    -0.086    -0.086
clock-tree WNS, functional (ns)           +0.209    -0.069    +0.139    +0.139
hold after the tree (ns)                  0.146     0.150     0.150     0.150
global-route WNS, all paths (ns)          --        -2.250    -2.246    -1.711
global-route WNS, functional (ns)         -1.088    -2.250    -2.246    -1.266
global-route TNS, functional (ns)         -72.9     -552.1    -302.8    -32.3
hold at global route (ns)                 0.090     0.004     -0.005    0.079
total congestion (tracks)                 1,926     2,218     3,079     3,613
========================================= ========= ========= ========= =========

Detailed routing
~~~~~~~~~~~~~~~~

t25 went on to detailed routing, the first of the top. The router took
17 minutes to 658 violations, mostly short and spacing faults on met2 to
met4 in the spine where more nets than tracks meet::

  Violations left: 181 Metal Spacing on met4, 85 Short on met4, ...
    21 at ( 1156.14 1157.62 ) - ( 1168.78 1170.39 ): more nets than tracks

The antenna repair that follows inserted 913 jumpers and 294 diodes, and
its second routing pass ended with no violation after 22 minutes in all.
94 nets still break the antenna rule, most of them into the tiles, whose
abstract gives its inputs no gate area (``ANT-9312`` on 2,408 pins), so
the router cannot judge them. With the router's extraction the routed
top misses by 0.220 ns on functional paths (TNS -1.26 ns), on two core
inputs into the issue reservations and on the operand bus into tile 3,
and holds hold by 0.133 ns. The registers' mean arrival is 5.51 ns and
the tiles' pins 3.58 to 4.02 ns, so the tiles' registers sit 0.07 to
0.51 ns after it, close to the aim. The paths from ``scan_en`` miss by
1.16 ns at the functional period, which the shift mode does not use.

=================================== ============================
Figure (t25 routed)                 Value
=================================== ============================
setup WNS, functional (ns)          -0.220
setup TNS, functional (ns)          -1.263
setup WNS, all paths (ns)           -1.155
hold WNS, both corners (ns)         0.133
router violations                   0
nets over the antenna rule          94
top's own cells (um2)               313,817 (73.2% of its rows)
=================================== ============================

The whole flow again
~~~~~~~~~~~~~~~~~~~~

t26 ran the flow from the floorplan through the make targets, with views
from the tile's next routed database (insertion 2.00 ns). Its placement
differed from t23's, and after the tree and its repair it met timing
(+0.268 ns functional, +0.168 ns on all paths, hold 0.150 ns). It stopped
in global routing, though, at the rerouting after our repair::

  Total  1993669  772834  38.76%  8 / 5 / 3610
  [INFO GRT-1286] Routing has little room in the area from (1828.5, 1435.2)
  to (2450.0, 2040.0) um: 372 nets must cross its edge, and at these
  settings the router counts 376 tracks across it. Macros there: u_tile3.
  [ERROR GRT-0232] Routing congestion too high.

That is the overflow that t25 ended with (3,613 tracks, none over the real
capacity), which the detailed router cleared. The rerouting after our
repair now accepts such an end (``-allow_congestion``), and the detailed
router judges it.

t27 repeated t26 with that change, on the same placement and tree. At the
global routes it missed by 0.545 ns on functional paths (TNS -10.8 ns),
better than t25, with hold at 0.102 ns. The detailed router did not
close, though::

  [WARNING DRT-9910] 2407 violations are left after 5 rounds; this layout
  does not close.
    31 at ( 1428.92 1238.04 ) - ( 1440.79 1251.99 ): more nets than tracks
    29 at ( 1309.03 1183.45 ) - ( 1318.80 1195.82 ): more nets than tracks

Its faults lie in the spine's upper rows, under the bus band, as t25's
first pass did, and the extraction refused the layout (``RCX-0577``, 1,684
faults). The hold repair on the global routes had added 1,107 buffers
there, most on the register file's scan paths (``SCD``), although hold
stood at +0.003 ns before it. t28 set that repair's margin to 0, and it
still padded 1,228 ends that met hold narrowly (1,020 buffers), so it was
stopped. t29 leaves hold to the repair after the tree. At its global
routes it missed by 0.562 ns (TNS -7.8 ns), with hold at -0.012 ns on two
ends, but its detailed routing went worse than t27's (7,901 faults after
four passes, against 2,376) and was stopped, so the flow keeps t27's hold
repair. The layout handed on for sign-off is t25's, the only one that
routed clean, and the flow as it stands repeats t27, not t25, because its
placement follows the tile's later views.

Not run: sign-off's own extraction, timing and IR drop on the routed top,
the fast corner's setup, and the equivalence check of ``final.v``. The
early sign-off run on t27's placement stopped in its SDC groups, because
the configuration names a typical tile view that the tile's build does not
write (``build/ixf_tile/ixf_tile_typical.lib``). Its tap rule passed.

=================================== ========= ========= =========
Figure                              t25       t27       t29
=================================== ========= ========= =========
clock-tree WNS, functional (ns)     +0.139    +0.268    +0.268
hold buffers on the global routes   1,018     1,107     0
global-route WNS, functional (ns)   -1.266    -0.545    -0.562
router faults after the first pass  658       2,407     7,901 *
router faults at the end            0         2,407     --
=================================== ========= ========= =========

The t29 count (*) is after four of its passes, when it was stopped. t27
and t29 share the placement and tree of t26.

t23's global-route figures are from its second global route, with the
flow's repair off. The all-paths figure counts the paths that start at
``scan_en``, which the flow's constraints leave free. Every figure rests
on the tile's views from its routed database, and the die, the placement
and the tree are those of t23 in all three runs.
