t54 to t62: budget windows, buffered SRAM outputs and the tile's chain pins at the top
======================================================================================

These runs follow t50 to t53 on the open classes of ``ixf_top:electrical``
and the tile budgets. Each was built in a clone of the repository from
commit 1a0854f (the release's flow, with the top's synthesis reading a
frozen copy of the tile's slow view), with the changes below, and stopped
at the stage that the run table gives. None is kept.

The top's synthesis held apart from the tile's views
----------------------------------------------------

t47 and t53 changed the tile, and each got a new top netlist (16,415 and
16,226 cells against 16,936), because the top's synthesis is
timing-driven and read the tile's current slow view. From commit 1a0854f
it reads ``views/ixf_tile_synthesis_ss_100C_1v60.lib``, the slow view of
the routed tile of s06, committed unchanged. Synthesis gives the release's
netlist byte for byte, so no layout stage of the release is redone, and
every run below starts from that netlist. A tile change now reaches the
top's layout through the views alone.

Runs
----

=========== ===================================================================
Run         Change against the release's flow (t48)
=========== ===================================================================
t54         t53's tile (a receiver at every ``chain_in`` pin, a driver at
            every ``chain_out`` pin) with its views raised to the budget
            windows on both sides (setup and hold)
t55         t53's tile, its views without windows
t56         t55 with t51's top: the middle repeater column, both halves held
            to met4 and met5, met5's adjustment at 0, a ``buf_4`` at every
            SRAM data output, nets whose pins span over 500 um held to met2
            and above
t57         t56 with met5's adjustment at 0.05
t58         t56 with the late-side windows (setup, recovery) of every
            budgeted group
t59         t57 with the late-side windows of every group but the operands
t60         the release's tile (s06), its views with the late-side window
            of ``rst_n`` alone
t61         t60 with a ``buf_4`` at every SRAM data output
t62         t61 with t53's tile (views without windows but ``rst_n``'s)
=========== ===================================================================

The late-side windows are written by ``budget_window.py`` with a new
``--sides`` option; t54's early-side windows are those of t53.

Figures
-------

Clock-tree figures are after the hook's repair, on placement's wire
estimates; global-route figures after our repair on the global routes;
ECO figures on the ECO's own extraction (the kit's max rules), pins at or
over a limit counted distinct in its report after the last round.

======================================= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
Figure                                  t48     t54     t55     t56     t57     t58     t59     t60     t61     t62
======================================= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
cells after the tree                    40,723  41,707  40,228  41,255  41,206  42,031  42,231  41,388  39,876  40,545
setup after the tree (ns)               +0.640  +0.249  +0.787  +0.245  +0.616  +0.795  +0.790  +0.644  +0.700  +1.002
hold after the tree (ns)                +0.082  -0.177  +0.066  +0.076  +0.082  +0.077  +0.079  +0.081  +0.082  +0.082
congestion at global route (tracks)     2,054   3,886   4,300   1,679   2,245   1,489   1,860   4,835   1,713   1,897
gcell edges short of tracks             0       188     252     0       0       51      72      19      0       0
setup at global route (ns)              +0.368  --      --      +0.059  +0.136  --      --      --      +0.198  +0.439
detailed routing (min), violations      8, 0    --      --      22, 492 22, 0   --      --      --      7, 0    4, 0
setup, hold before the ECO (ns)         +0.269, --      --      --      -0.230, --      --      --      +0.123, +0.290,
                                        +0.043                          +0.020                          +0.054  +0.046
setup, hold after the ECO (ns)          +0.297, --      --      --      stopped --      --      --      +0.204, +0.308,
                                        +0.041                                                          +0.047  +0.040
pins at or over a limit, before the ECO 458     --      --      --      569     --      --      --      620     535
pins after the ECO                      271     --      --      --      --      --      --      --      495     353
of them at the chain                    175     --      --      --      --      --      --      --      203     194
tile pins                               20      --      --      --      --      --      --      --      43      5
others, spine and channels              76      --      --      --      --      --      --      --      249     154
======================================= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======

t56's second detailed route, after 1,801 antenna violations had been
repaired, stood at 1,443 violations when it was stopped. t57 routed
clean, but its ECO started at -0.230 ns with 569 pins at or over a limit
(530 off the chain and the tiles, against 240 on t48) and after five rounds
kept stood at -0.233 ns with 651, and was stopped. t61 and t62 ran the ECO to
its end.

What the runs show
------------------

**The top's spine has no routing margin.** t55, t58, t59 and t60 change
nothing but the tile's timing views, and t60 only the check at one pin
(``rst_n``). Each changes the timing-driven placement and the repairs
after the tree, and each fails global routing (19 to 252 gcell edges
short of tracks). The edges that overflow lie in the spine's upper rows
and the bus band above them (y 1,200 to 1,300 um, x 700 to 1,500 um) and in
the bus channels under tiles 0 and 3 (y 1,300 to 1,430 um). So t53's
failure was not its new synthesis: its tile's views alone are enough.
The floorplan chapter sized the band at 190 um where the wires at its
worst cut need 217 um, on the count that the spine's own rows lend
tracks; t48 routes with that, but a layout a few hundred cells away from
it does not.

**Early-side windows cost hold buffers in the spine.** With t54's
windows the hold repair after the tree found 627 endpoints, inserted 581
hold buffers (110 on t48), most of them in the spine's rows, and still
missed: -0.170 ns at ``u_tile1/chain_in[130]`` in its last row (-0.177 ns
in the stage's report), a hop that crosses the cell-free gap between two
tiles and has nowhere to take a delay cell.

**Late-side windows are cheap in slack and dear in cells.** t58's
windows on every group cost 776 cells after the tree, and t60's window on
``rst_n`` alone 357 more repair buffers (7,955 against 7,598), because the
reset reaches about 4,000 registers as well as the four tiles, and the
repair rebuilt the tree to bring the tiles' pins within 4.5 ns.

**The tile's chain pins work where they act.** On t62 the tile pins
over a limit fell from 20 to 5 with t53's tile, and none of the five is a
chain pin. On t61 and t62 each SRAM data output drives one ``buf_4`` about
10 um away; the ECO's extraction shows no SRAM output over its limit on
t48 either, so only a sign-off run judges that pin. But the
pins on long nets of the spine rose from 76 to 151 (t62) and 249 (t61),
and t62 ends with 353 pins at or over a limit against t48's 271. Where
the ECO's repair can place buffers is unchanged, so each new placement
leaves a different set of the spine's long nets unrepaired.

None of these layouts is better than t48 as a whole, so the release keeps
t48's layout. Every fix of the top's classes changes its placement, and
the spine needs routing room before such a change can be judged on the
class it addresses: the next step is the spine's floorplan (the band's
height against the 217 um that its cut needs, inside the frozen outline),
not another flow setting.

t62's sign-off run
------------------

t62 went on to the final stage, and ``signoff run signoff/ixf_top.toml
-j 8`` judged it (35 minutes), before the tile's own run. Its figures
against the release run s18::

  SIGNOFF FAIL ixf_top (not signed off): 26 passed; failed: lvs, levels,
  record; open: electrical
  fail slew/func/ss_100C_1v60: 298 pins over; worst chain_west969/A
  2.326 ns (at most 0.75), chain_diode_5/DIODE 2.326 ns (at most 0.75)

=================================== ============ ============
Figure (sign-off, ss)               s18 (t48)    t62
=================================== ============ ============
setup, hold (ns)                    +0.359,      +0.394,
                                    +0.026       +0.026
pins over the slew limit            203          298
at the chain's repeaters, diodes    118          152
at tile pins                        12           7
others (spine, channels)            66           139
pins over the load limit            1            0
=================================== ============ ============

The pins are counted distinct at the 0.75 ns limit; the sign-off's own
count (203, 298) also holds a few pins with other limits. The SRAM data
output that s18 had over its load limit is gone, and the tile pins fell,
but the chain and the spine lost more than that. ``lvs`` and ``levels``
failed because the tile's sign-off had not yet judged t53's tile GDS
(they need that run first, as ``make signoff`` orders them), and
``record`` because t62's figures are not the recorded ones.

The tile's sign-off then judged t53's tile in t62's clone (``SIGNOFF PASS
ixf_tile: 28 passed``, as in t53's own clone), and ``make
check-tile-budgets`` read both runs:

========================================= ================== ==================
Budget figure                             s18 (t48)          t62
========================================= ================== ==================
met, of 64                                53                 56
tile 0 ``rst_n``, late (at most 4.5 ns)   5.286 ns, -0.786   4.012 ns, +0.488
tile 3 operands, late (at most 7.2 ns)    7.357 ns, -0.157   7.027 ns, +0.173
tile 3 ``result``, late (at most 5.0 ns)  met                5.050 ns, -0.050
configuration, early (at least 0.2 ns)    worst -0.170       worst -0.216
chain_in at tiles 1 and 3, early          -0.024, -0.014     -0.046, -0.066
result_row, early                         -0.006, -0.021     tile 2, -0.018
tile 0 operands, early                    -0.042             met
========================================= ================== ==================

The late window on ``rst_n`` did what it was for: the repair brought
tile 0's reset within its budget. The early misses remain, as no early
window was set, and one late figure at tile 3's results went over.

What was not run
----------------

No other run was signed off, and flat timing was not run on t62.
