t63 to t74: rows for the spine, and the chain's middle column again
===================================================================

t54 to t62 showed that the release's top routes only as t48: a placement
a few hundred cells away from it failed global routing in the spine's
upper rows, the bus band and the channels under tiles 0 and 3. The
floorplan chapter had sized the band at 190 um where its worst cut asks
217 um, so these runs first moved the band and the channels, judged at
global route, then took the promising ones through the ECO.

Every run starts from the release's netlist and t62's set: t53's tile
(a receiver at every ``chain_in`` and a driver at every ``chain_out``),
a ``buf_4`` at every SRAM data output, and the late budget window of
``rst_n`` in the tile's views. t67 alone uses t60's set instead (the
release's tile, with the ``rst_n`` window, no SRAM buffers). Each was
built in a clone with a copy of the build folder, from the floorplan on.

Runs
----

=========== ======== ============ ========== ============= ===============
Run         Band     West, east   East strip Middle column met5 adjustment
            (um)     channel (um)                          (tile row, below)
=========== ======== ============ ========== ============= ===============
t62         190      340, 340     buffers    no            0.05, 0.05
t63         220      220, 220     logic      no            0.05, 0.05
t64         220      340, 340     buffers    no            0.05, 0.05
t65         190      190, 190     logic      no            0.05, 0.05
t66         160      190, 190     logic      no            0.05, 0.05
t67 (t60's  160      190, 190     logic      no            0.05, 0.05
set)
t68         160      190, 190     logic      yes           0, 0
t69         160      190, 190     logic      yes           0.05, 0.05
t70         160      340, 340     buffers    yes           0, 0
t71         190      190, 190     buffers    yes           0, 0
t72         190      340, 340     buffers    yes           0, 0 (ECO 0.05)
t73         190      265, 340     buffers    yes           0, 0 (ECO 0.05)
=========== ======== ============ ========== ============= ===============

A narrower band gives the spine's rows its height. "Logic" means the
east strip's rows are open to the placer, "buffers" that they stay under
a soft blockage as in the release. The middle column is t51's: a
``buf_16`` halfway along each returning wire in a column of rows in the
gap between tiles 1 and 2, both halves held to met4 and met5.

Global routing
--------------

Fill is the rule check's figure at placement (top's cells over the rows
for logic, 55 +- 5). Setup and hold at global route are after our
repair on the global routes.

=========== ======= ======== ============= ========= ============ ==============
Run         Fill    Cells    Setup, hold   Congestion Edges short Setup, hold at
                    after    after the     (tracks)               global route
                    the tree tree (ns)                            (ns)
=========== ======= ======== ============= ========= ============ ==============
t60         56.8%   41,388   +0.644, +0.081 4,835    19 (fails)   --
t62         55.9%   40,545   +1.002, +0.082 1,897    0            +0.439, +0.057
t63         39.8%   42,143   +0.812, +0.080 2,722    0            +0.002, -0.036
t64         61.3%   40,530   +0.715, +0.080 3,854    59 (fails)   --
t65         35.2%   42,816   +0.872, +0.081 1,096    0            -0.037, +0.070
t66         33.0%   43,477   +0.663, +0.081 932      0            +0.417, +0.063
t67         33.2%   43,265   +0.855, +0.080 197      0            +0.309, +0.061
t68         33.2%   41,286   +0.577, +0.076 271      0            +0.220, +0.084
t69         33.0%   44,376   +0.993, +0.081 1,234    0            +0.377, +0.067
t70         51.1%   41,995   +0.715, +0.080 3,789    176 (fails)  --
t71         46.1%   44,012   +0.806, +0.079 898      0            +0.154, +0.053
t72         56.0%   41,199   +0.716, +0.081 1,672    0            +0.044, +0.013
t73         50.1%   42,624   +0.585, +0.080 1,696    0            +0.102, +0.057
=========== ======= ======== ============= ========= ============ ==============

A taller band over fewer spine rows failed (t64), and so did a narrower
band over taller spine rows while the channels stayed at 340 um (t70).
Every run with rows added under tile 0 routed, and t67 routed t60's
failing set with a tenth of t62's congestion. So the rows beside the
spine, not the band, had run out: the spine's rows are about 59% full at
placement and 68% after the repairs, and the issue logic moved into the
new rows under tile 0 (t65: 56,000 um2 there against 43,000 on t62). The
east strip drew almost no logic when opened to it (5,000 um2 on t65).

Rows on both sides took the fill of the rows for logic to 33% to 46%
(t63, t65 to t69, t71), and the taller band to 61% (t64), which
the utilization rule fails. t73 lowers only the west
channel, by 75 um, which adds 48,000 um2 of rows for the issue logic and
keeps the fill at 50.1%.

After the ECO
-------------

Pins at or over a limit are counted distinct in the ECO's last report,
on its own extraction with the kit's max rules.

=========== ============= ========= ========== ===== ===== ======
Run         Setup, hold   ECO's own All pins   Chain Tile  Others
            after the ECO count     over       pins  pins
            (ns)          before
=========== ============= ========= ========== ===== ===== ======
t48         +0.297, +0.041 458      271        175   20    76
t62         +0.308, +0.040 535      353        194   5     154
t66         +0.307, +0.060 885      305        190   0     115
t68         +0.184, +0.101 1,913    248        0     4     244
t69         +0.322, +0.070 970      508        62    9     437
t73         +0.301, +0.042 394       32         9     1     22
=========== ============= ========= ========== ===== ===== ======

t68 cleared the chain, as t51 had, but its spine ended with 244 pins over
the slew limit, 169 of them at repair buffers (``load_slew*``) in the
spine's upper rows, on nets of 365 to 860 um. t69, with met5's adjustment
at 0.05, kept 62 chain pins and 437 others. t72 and t73 were meant to
count met5 in full only over the tile row, where the chain runs, but the
region adjustment for the rest is not kept in the database: their global
routing counted met5 in full everywhere, as t68's, and only their ECO
applied 0.05 below the tile row. So met5 is not what gave t68 its spine
pins, since t73 ran the same setting and ended with 22. The difference is
the floorplan: t68's 160 um band put the operand and result trunks into
the spine's upper rows.

t71 was stopped in its ECO, at 925 pins after seven rounds. t72 (the
release's floorplan with the middle column) entered its ECO with 804 pins
and -0.023 ns and was stopped after three rounds, at 694 pins and
+0.308 / +0.039 ns, to free its cores.

t73 ended its ECO after 46 rounds with no router violation. Of its 32
pins over the limit, 9 are on three eastern halves of the chain, which
leave their straight met5 track (``chain_middle1119``, ``1140`` and
``1161`` at 0.78 to 0.79 ns; 42 of the 133 eastern halves miss their
length hold and 6 their layers, while every western half keeps both),
one is a tile pin at the limit (``u_tile2/result[21]``, 0.75 ns), and 22
are on nets of 530 to 1,680 um in the spine's upper rows and the east
channel, up to 0.90 ns::

  rebuffer87768/A                         0.75    0.90   -0.15 (VIOLATED)
  load_slew79517/A                        0.75    0.90   -0.15 (VIOLATED)
  chain_middle1140/A                      0.75    0.79   -0.04 (VIOLATED)
  u_tile2/result[21]                      0.75    0.75   -0.00 (VIOLATED)

The rule check passes on t73's placement with 50.06% of the rows for
logic filled, 0.06 points inside the rule; a placement of the same
netlist that put 278 um2 fewer cells there would fail it.

A last round on t73's routed database (t74) took the 11 long nets with
pins over the limit onto met3 to met5, where the resistance per um is a
fifth of met1's at most, and routed them and the three eastern chain
halves again after destroying their wires. Detailed routing around them
stood at 1,093 violations after ten iterations and was stopped, so the
round is not in the flow.

What was kept
-------------

t73's floorplan, with t62's set, is committed (2ccb688 and the three
commits before it) and ``make signoff`` judged it as s19.

What was not run
----------------

No sign-off run judged t63 to t72 or t74. The variants were not repeated with
a second placement of the same netlist beside t67.
