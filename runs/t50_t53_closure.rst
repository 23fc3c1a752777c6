t50 to t53: a repeater halfway along the returning chain, buffered SRAM outputs and a tile with buffered chain pins
===================================================================================================================

These runs go after the open electrical class of s17 (t48's layout): 118
pins at the returning chain's repeaters and diodes, 19 tile chain pins, 66
pins on long spine nets on met1, and one SRAM data output over its load
limit. Each was built in a clone of the repository at the commit named,
with the changes below applied, and stopped at the stage given. None of
them was signed off and none is kept; the release runs t48's flow.

=================== ========================================================
Run                 Change against t48's flow (commit 42f47f4 and later)
=================== ========================================================
t50                 a column of repeater rows in the gap between tiles 1
                    and 2 with one ``buf_16`` halfway along each of the 133
                    returning wires and a diode at each half's end; both
                    halves held to met4 and met5 with a 5% length limit;
                    met5's global-routing adjustment at 0; a ``buf_4`` at
                    every SRAM data output with a load, fixed outside the
                    halo
t51                 t50 with the SRAM buffers' input net held instead of
                    their output net, and every net whose pins span more
                    than 500 um held to met2 and above (685 nets)
t52                 t51 without the 500 um rule
t53                 t52 with a new tile: buffers at the chain pins and
                    timing views that carry the port budgets
=================== ========================================================

The column
----------

With one ``buf_16`` at each end, a 2.3 mm wire loads its driver with about
0.5 pF, and every western input stood over the 0.75 ns limit (t49). The
gap between tiles 1 and 2 lies 1,146 um from the eastern column and
1,145 um from the western one. Its middle 19.56 um, 10 um off both tiles,
takes 219 rows; the grid's VSS strap at x = 1,220.52 um and a VDD strap
that the grid's channel repair adds at 1,224.98 um reach every rail. From
the ss table a ``buf_16`` driving a half (0.2 to 0.4 pF) gives 0.35 to
0.62 ns. The floorplan rule check learned the column (rule
``chain_repeaters``) and caught a middle repeater moved onto tile 2 in its
spoiled case.

On t51 the chain came out of the ECO with 6 pins over the limit, worst
0.77 ns (chain_middle867/A), against 175 pins and 2.03 ns on t48. A
reading of the change found why six remain: over tile 3, 35 eastern halves
leave met5 for the channel below the tile row or the die's north margin
(19 mm in all, up to 558 um each) although they carry the layer hold.

The SRAM buffers
----------------

``insert_buffer -net`` leaves the original net at the buffer's output, so
t50 held the long net from each ``buf_4`` to its read flip-flop in the
spine (240 to 1,507 um, median 847 um) instead of the 10 um net at the
SRAM pin. The repair could not buffer those wires: the global route's
estimate put 80 ``sram_out`` outputs over the slew limit, 30 of the 42
antenna nets were read-data nets, and detailed routing was still in its
antenna passes after 44 minutes (17 violations, all in the spine's west
part) when it was stopped. t51 holds the input net, and the estimate at
global route showed no ``sram_out`` pin over a limit; detailed routing
took 11 minutes with no violation and no antenna.

Figures
-------

Pins at or over a limit are counted on the ECO's own extraction after its
rounds (distinct pins), as in earlier records; global-route figures use the
router's estimate after its repair.

=========================================== ======== ======== ======== ========
Figure                                      t48      t50      t51      t52
=========================================== ======== ======== ======== ========
congestion at global route (tracks)         2,054    1,683    1,615    1,517
setup at global route (ns)                  +0.368   +0.179   +0.203   +0.006
slew pins at global route, estimate         548      726      430      --
of them at the chain                        287      0        0        --
detailed routing (min), violations          8, 0     stopped  11, 0    30, 4
setup before the ECO (ns)                   +0.269   --       -0.353   --
setup, hold after the ECO (ns)              +0.297,  --       +0.029,  --
                                            +0.041            +0.044
pins at or over a limit after the ECO       271      --       530      --
of them at the chain                        175      --       6        --
tile pins                                   20       --       43       --
others, spine and channels                  76       --       481      --
=========================================== ======== ======== ======== ========

t51's worst setup path before the ECO runs from the issue logic's read
address (``u_issue.read_addr_b[8]``) through the register file's read mux
and eleven buffers into ``u_tile3/operand_b[122]``, -0.35 ns; the ECO's
rounds took it to +0.029 ns. The spine lost what the chain gained: 190
``rebuffer`` and 120 ``load_slew`` pins against 19 and 29 on t48. t49,
with met5's adjustment at 0 and the hold but no column, had already
doubled the other pins (96 to 198), so the adjustment is one suspect and
the 500 um rule another. t52 took the rule out: its global route had less
congestion (1,517 tracks) but detailed routing ended after 30 minutes with
4 violations, 29 antenna pins and unrouted nets, so the rule is what let
t51 route, and t52 gave no ECO figures to separate the two.

t53: a new tile stops the top at global route
---------------------------------------------

The tile's chain inputs got a receiver at the pin and its outputs a driver
there, and its timing views were rewritten so that each budgeted input's
setup and hold checks enforce the budget window. The top's synthesis
reads the tile's slow view, and from the new view it gave 16,226 cells
against 16,936. Global routing then failed (``GRT-0116``): 2,853 tracks
of congestion with 180 gcell edges short, 17 over on the worst horizontal
edge, against 1,615 and none short on t51 with the frozen synthesis. t47
failed the same way after its tile change (16,415 cells, 192 edges short).
The tile itself was signed off in its own clone (``SIGNOFF PASS ixf_tile:
28 passed``, setup +0.175 ns, hold +0.016 ns): its chain inputs took 3.4 fF
at most in the slow view (114 fF before), its chain outputs 1.3 fF of
inner wire (86 fF), and the slew at a chain output at the top's real load
0.10 ns (1.0 ns). Every budgeted input check of its views was raised to
the window, since the budgets are stricter everywhere than the tile needs.
A new tile view therefore needs the top's synthesis held apart from it,
or the spine and channels sized for the new netlist, before either tile
fix can be judged at the top.

What was not run
----------------

No sign-off run on t50 to t53, so their figures are the flow's and the
ECO's own. The column with met5's adjustment at 0.05 and no layer hold,
which would tell the adjustment's share, was not run.
