t90 to t97: the spine's slew after the clocked reset
====================================================

t89's layout of the RTL with the clocked reset left 372 pins over the slew
limit at ss and 9 at tt at sign-off (s22), against 37 and none on s21, and
52 of the 64 tile budget figures met, against 53. These runs find the
cause and mend it in the flow. The RTL, the tile and the constraints are
those of s22. Every run is at four threads, and each was built in a work
tree of its own from a copy of the project's build folder, so that a
stage was redone only where its inputs changed.

What the global routes show
---------------------------

The pins over the limit at s22 lie on 153 nets of the spine. Their routed
wires were read from s22's DEF: most run several hundred microns on met1
and met2, whose resistance is about 0.89 ohm/um against 0.16 ohm/um on met3
and met4 (``_00580_``, tile 0's ``result[56]``, 1,454 um of which 1,147 um
on met1 and met2, 1.489 ns; ``load_slew70770``, a ``buf_16`` in tile 3's
pin island, 1,817 um of which 1,629 um on met1 and met2, 1.212 ns). The bus
band and the channels have no rows, so met1 keeps all its tracks there,
and the router fills them.

The flow repairs slew and load after placement and after the tree, on
placement's estimates, but not on the global routes: the repair there
only sizes cells for setup and pads hold. t89's own global routes,
estimated as the flow estimates them, already put 882 pins over the slew
limit; 228 of the 327 pins that s22 found over it and that still exist at
that step were over it there too. So the ECO is the first step that sees
these wires, and by then every buffer it adds must be routed through the
finished wiring. On t89 its first round added 615 buffers, the detailed
route then left 6,807 violations, and the round was undone; the rounds
that followed each mended a few nets.

A design repair on t89's global-route database, outside the flow, gave the
size of the cure (``repair_design`` in an incremental global route, then
the routes again):

========================================= ========== ======= ========== ============
Repair on t89's global routes             Buffers    Setup   Pins over  Tracks over
                                          (resized)  (ns)    after      115%, short
                                                                        edges
========================================= ========== ======= ========== ============
none                                      --         +0.339  882        1,720, 9
no margin                                 2,940      -0.468  135        4,866, 0
                                          (2,032)
margins of 10%                            2,235      -0.510  113        3,650, 0
                                          (1,472)
no margin, no crosstalk cures             1,218      -0.164  155        4,124, 47
                                          (641)
margins of 10%, no crosstalk cures        962 (453)  -0.200  161        3,516, 47
========================================= ========== ======= ========== ============

More than half of the first repair's buffers were not for any limit:
laypnr's repairs also cure nets that switching neighbours could disturb,
with edges into the tiles sharper than their slew limit (0.466 ns against
0.75 ns) and stronger nets ahead of reset pins. No limit of the
specification asks for these cures. The design repair after placement
had put 6,882 buffers into the spine on t89; without the cures it puts
5,593 (t91).

Runs
----

====== ===================================================================
Run    Change against t89's flow
====== ===================================================================
t90    a design repair of all nets on the global routes, in two passes,
       before the setup repair (no margin)
t91    t90 with the crosstalk cures off from the floorplan on, kept in the
       database for every later step and the ECO
t92    t91 with margins of 15% in the repair on the global routes, and its
       second pass after the hold repair
t93    t91's routed database, with margins of 10% in the ECO's design
       repair
t94    t91 with the tile's views for the layout raised to the early side of
       the tile's port budgets (configuration, issue, operand and
       result-row inputs), and t93's ECO
t95    t92 with t94's views and t93's ECO
t96    t92 with views raised at the issue and result-row inputs alone
t97    t95 with the west bus channel 20 um taller (285 um)
====== ===================================================================

Figures
-------

First route: the first global route's overflow (tracks, gcell edges short
of tracks). After repairs: tracks over 115% of the capacity and edges
short, at the end of the global-route stage. ECO: on its own extraction,
before and after. Sign-off: ``signoff run signoff/ixf_top.toml --only
slack,electrical`` on the final DEF, and the tile budgets (``make
check-tile-budgets``) on its parasitics with the tile's sign-off results.

======================================= ========= ======== ======== ======== ======== ======== ======== ========
Figure                                  t90       t91      t92      t93      t94      t95      t96      t97
======================================= ========= ======== ======== ======== ======== ======== ======== ========
buffers of the repair after placement   6,882     5,593    5,593    (t91)    5,424    5,424    5,593    5,547
hold endpoints after the tree           125       172      172      (t91)    590      590      183      547
first route: overflow, short edges      1,150, 68 14, 0    14, 0    (t91)    180, 0   180, 0   12, 0    1,712, 3
repair on the global routes, buffers    1,263 +   1,395 +  860 +    (t91)    1,782 +  1,179 +  896 +    857 +
(first pass + second)                   682       277      158               481      164      142      352
hold buffers on the global routes       1,276     1,294    1,366    (t91)    1,403    1,186    1,437    1,075
after repairs: over 115%, short edges   7,704,    2,051, 0 1,431, 0 (t91)    3,578, 0 2,158, 0 1,286, 0 3,342, 0
                                        24
setup at global route (ns)              --        +0.129   +0.151   (t91)    +0.122   -0.437   -0.042   -0.308
detailed route, violations left         stopped   0        0        (t91)    10,659   0        0        stopped
                                        (27,851)                                                        (16,012)
ECO before: setup, pins at or over      --        +0.101,  +0.028,  +0.101,  --       -0.030,  -0.163,  --
                                                  329      257      329               335      249
ECO after: setup, pins at or over       --        +0.364,  +0.328,  +0.334,  --       +0.306,  +0.315,  --
                                                  39       32       34                54       170
sign-off: pins over slew, ss            --        44       27       43       --       25       126      --
sign-off: pins over slew, tt and ff     --        0        0        0        --       0        0        --
sign-off: pins over load                --        0        0        0        --       0        0        --
sign-off: setup, hold (ns)              --        +0.440,  +0.398,  +0.292,  --       +0.363,  +0.387,  --
                                                  +0.034   +0.035   +0.034            +0.025   +0.024
tile budgets met (of 64)                --        52       48       51       --       60       54       --
placed top's utilization                --        --       --       --       --       49.0%    --       51.1%
======================================= ========= ======== ======== ======== ======== ======== ======== ========

t90 was stopped in its first detailed route, which stood at 27,851
violations: with the crosstalk cures still on, the repair's 1,945 buffers
took the spine from 67 short gcell edges to 230 after the two passes.
t91's first global route is nearly free of overflow: the cures, not the
band's height, were what had filled the spine since t54 (see
``t54_t62_margin.rst``). Its two passes left 23 pins over the slew limit
on its global routes, and sign-off found 44 over it on the routed
layout, against 372.

The margins of t92 stand in for what detailed routing adds: 257 pins at or
over a limit on the routed wires, against 329 on t91, and 27 over the
limit at sign-off. But t92 met 48 of the tile budget figures: tiles 0
and 3 missed their late ``result`` budget by 0.06 ns, and tile 2 its
early ``operand`` and ``chain_in`` budgets.

t93 shows the ECO's margins on t91's routes: one pin fewer at sign-off
(43), and setup at +0.292 ns against +0.440 ns.

The early tile budgets are figures that the top's layout never aimed at:
the tile's views carry its own hold checks, which its margin of 0.2 ns
keeps below the budget. t94 to t96 lay the top out against copies of the
views whose hold checks at the configuration, issue, operand and
result-row inputs are raised to the early budget (``budget_window.py
--sides min``); sign-off reads the tile's own views. ``chain_in`` is left
out, since each hop comes straight from the next tile across a cell-free
gap (t54). With all four groups the hold repair after the tree found 590
endpoints (172 without). t94's detailed routing did not close (10,659
violations in the spine's upper rows, at (1,292 to 1,319, 1,170 to 1,183)
um and (864 to 911, 1,128 to 1,143) um); t95, with t92's repair on the
global routes, routed clean, and met 60 of the 64 budgets with 25 pins over
the slew limit. t96's views at two groups took 11 hold endpoints more
and met 54 budgets (every result-row and issue figure), but its ECO ended
with 170 pins at or over a limit and sign-off found 126 over the slew
limit: the ECO spent its rounds on setup (-0.163 ns before it), and so
small a change to the flow moved the figure this far (27 on t92).

t95 met the targets of the slew limit and the tile budgets, but its
placed top fills 49.0% of the rows for logic against 49.4% on t89, since
the repair after placement no longer adds the cures. t97 raised the west
bus channel by 20 um (seven rows fewer beside the core ports, 13,884 um2),
which took the placed fill to 51.1%, inside the rule's 55 +- 5%. But the
issue logic that those rows held moved into the spine: 14 to 15% of the
die asked for more than detailed routing can fill after the repairs,
against 7% on t95, and the first detailed route stood at 16,012
violations after six passes, where t95's had 1,941 after five and closed.
It was stopped.

t95's flow is kept (commits d0e64a3 and 6428429), and s24 built its
layout again from the same files (``s24_signoff.rst``).

Remaining pins over the limit on t95
------------------------------------

The 25 pins at sign-off (s24, the same layout) lie between 0.753 and
0.802 ns: four output nets of tile 1 (``scan_out[0]`` and ``[5]``,
``result[65]`` and ``[99]``; 10 pins), which the tile's own output cells
drive over 250 to 300 um of wire to the spine, where no row lies near the
tile's pins; three halves of the returning chain (8 pins, 0.754 to
0.791 ns), each a ``buf_16`` driving 1.15 mm on met4 and met5 with a diode
at its far end; three delay cells of the hold repair ahead of tile 2's
configuration pins (6 pins, 0.756 to 0.764 ns); and one buffer input in
the spine (0.753 ns).
