t110: rows for buffers at the foot of the bus band
===================================================

t109's top left 8 violations of the antenna rule on its GDS, all at the
top's own gates in the spine's upper rows, and the layout tool's repair
added nothing for the six of them that it also found: "diodes and
repeaters need rows near the wire". The same ECO undid most of its timing
rounds because their cells did not route, and sign-off found 179 pins
over the slew limit at ss.

Cause
-----

On t109's database after the ECO, the rows beside the six gates were 98
to 100% full within 15 um of each gate, and within 40 um across and 20 um
up or down there were 0 to 8 gaps of two sites or more, the nearest about
20 um away (``u_ctx_loader.read_data[70]``, ``_22983_``,
``load_slew68708``, ``_23128_``, ``hold74080``, ``_23003_`` and
``clkbuf_leaf_107_clk``, at y 1,183 to 1,222 um).

Those are the spine's top rows, the 40 um below the cell-free bus band
(y 1,200 to 1,241 um, x 610 to 1,810 um). Their standard-cell area on
t105's placement, which t109 keeps:

=================================== ========== =====================================
Step                                Cells, um2 What was added
=================================== ========== =====================================
global placement                    13,489     315 flip-flops and the spine's logic
design repair after placement       31,994     1,690 buffers of the repair, 17,976 um2
                                               (401 of them drive a single tile pin)
after t109's ECO                    38,144     repair, hold and antenna cells
=================================== ========== =====================================

The repair buffers the bus nets into tiles 1 and 2 where the rows end
below the band, so its buffers pile up in the last rows before the band:
at global placement the spine's top 10 um of rows held 2 to 30% of their
sites, after the repair 132 to 410% before legalization, and after the
detailed placement 82 to 99%.

Change
------

The band's hard blockage starts 27.2 um higher (ten rows), and a soft
blockage over those rows keeps the placer's logic out, so that they take
the repair's buffers only (``flow/ixf_top/geometry.tcl``,
``flow/ixf_top/cell_free.tcl``). The band's upper 162.8 um stay
cell-free. Nothing else changed; the tile is t105's.

Result
------

t110 was built from the floorplan at 4 threads, in a checkout of its own
on a copy of the build folder (the flow to the detailed route in 5
minutes, the ECO in 4).

======================================= ================= =================
Figure                                  t105/t109         t110
======================================= ================= =================
spine's top rows after global placement 13,489 um2        14,364 um2
the same after the design repair        31,994 um2        17,486 um2
buffer rows after the design repair     (none)            14,596 um2 (45%)
spine's top rows after the ECO          38,144 um2        34,466 um2
setup / hold after the tree (estimate)  +0.328 / +0.080   +0.765 / +0.049
global route: setup, overflow           +0.065, 273       -0.186 (one
                                                          endpoint), 164
router violations after detailed route  0                 0
ECO, antenna rounds before the timing   24 nets within    11 nets within
rounds                                  the margins, 8    the margins, none
                                        over the limits   over the limits
                                        (6 after two more
                                        rounds)
ECO, timing rounds: setup / hold        -0.047 / +0.100   +0.314 / +0.101
ECO, hold round                         4 endpoints, kept 15 endpoints,
                                                          kept
ECO, antenna rounds at its end          6 nets over the   none over the
                                        limits            limits
ECO, end: setup / hold, violations      -0.043 / +0.039,  +0.318 / +0.035,
                                        0                 0
======================================= ================= =================

On t110's final layout (``signoff run --only slack,electrical`` and
``--only antenna`` on its build, and ``make check-antenna-top``):

- setup +0.382 ns and hold +0.075 ns at sign-off;
- 4 pins on two nets over the slew limit at ss (179 on t109): an
  ``or4_2`` in the south-east corner that drives 320 um of wire, at
  0.820 ns, and a hop of the tiles' returning chain west of tile 0, at
  0.759 ns;
- the top's GDS: no violation of the antenna rule on any layer (8 on
  t109);
- the sign-off command's antenna item: 54 nets, all at tile pins, where
  it counts each tile input's gate on layers below the one on which the
  pin's gate joins inside the tile (65 on t109, 6 of them at the top's
  own gates).

t110 is kept. ``make signoff`` then built it again in the project's build
folder and judged it (s29).
