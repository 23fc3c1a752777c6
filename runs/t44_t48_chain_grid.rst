t44 to t48, s14 to s17: met5 room for the returning chain, the chain's pins on the tile, ECO rounds and axi_clk
===============================================================================================================

These runs act on the open items of s12 (t43): 116 slew pins at the
returning chain's repeaters, 19 at tile pins and 157 on long nets of the
spine, and ``axi_clk``'s registers 0.78 ns ahead of ``clk``'s mean at ss.
t44 and t45 tried to keep the chain on met5, and s14 and t47 tried two
changes to the tile's chain pins; none was kept. t46 repeats t43's ECO
with more rounds and went through the whole sign-off as s16, and t48 adds
a delay cell at ``axi_clk``'s root in the ECO and went through it as s17
(``signoff run signoff/ixf_top.toml -j 8 --record``, 27 minutes), built
from the files of commit 98dc2ba. The tile's layout is s06's throughout,
and s15 signed it off again.

t44: every second met5 pair over the tile row left out
------------------------------------------------------

Over the tile row met5 held 13 free tracks in every 54.4 um, exactly the
chain's 13 wires there, so t44 removed every second VSS and VDD pair over
the tiles after the grid was built (5 of 11 pairs, with their 815 vias).
That gave 29 free tracks for 26 wires in every 108.8 um. The rest of the
flow was t43's, with the ECO's extra rounds below.

========================================= ========== ==========
Figure                                    t43        t44
========================================= ========== ==========
global-route congestion on met5 (tracks)  37         3
global-route congestion, all layers       2,054      2,114
detailed routing (minutes)                7          38
chain wires that leave met5               48         46
ECO: pins at or over a limit, before      595        756
ECO: pins at or over a limit, after       475 (3 r.) 449 (34 r.)
========================================= ========== ==========

The global router stopped counting met5 over the tile row as congested,
but it still sent the same share of the chain down into the bus band, and
the long nets of the spine came out of a slower detailed route with more
pins over their limits. t44 was not signed off, and its grid change was
taken back.

t45: the chain's wires spread over the free tracks, and fences
--------------------------------------------------------------

t45 combined three changes on top of t44: the repeaters of the 133 wires
placed on 133 of the 153 free met5 tracks over the tile row, spread
evenly in the order of their pins; met5's capacity adjustment in the
global router at 0 instead of 5%, which the router itself suggested on
t44 (GRT-0704); and routing blockages on met1 to met4 along the north edge
above the tiles and across the foot of each repeater column, where the
chain's upper wires had run on met1 and its lower ones had dropped into
the channels. Global routing failed (GRT-0116, 31 gcell edges short of
tracks): the router ran chain wires through the blockages' zero capacity
rather than onto met5, and reported no met5 congestion.

Scratch sessions of the global router on t45's clock-tree database show
why. With every net but the chain's 133 deleted, it puts 71 to 78 of them
on met5 over tiles 1 and 2, never more than one in a gcell row of 6.9 um,
and 107 over tiles 0 and 3, and sends the rest through the gaps between
the tiles into the band, where nothing else competes. The same holds
without the power grid and with blockages at the feet of the gaps as
well (57 zero-capacity edges overflowed in the full design), and a
detailed route of the chain's nets alone on those guides left 61 of the
133 off met5. Over the tile row only met5 is free, so in the global
router's model about 80 of the 133 wires fit there, whatever the grid
and the repeaters' places. t45 was stopped in global routing and its
changes were taken back.

s14: the chain outputs of the tile given their real load
--------------------------------------------------------

Three of s12's tile pins are outputs ``chain_out[124]``, ``[126]`` and
``[127]`` at every hop (up to 1.17 ns), and six are the ``chain_in``
inputs that they drive. The tile's ``chain_in`` pins carry 60 to 110 fF
of the tile's own wire in its timing view, because the setup repair put
their buffers up to 400 um in from the pins (``chain_in[92]``: a ``buf_4``
399 um in), while the tile's constraints gave every output a load of
20 fF, for which a ``buf_2`` beside the pin (``chain_out[124]``) was
enough. The tile's constraints were given 120 fF on ``chain_out``, the
tile was built again to its views (six minutes; synthesis gave the same
netlist), and the whole sign-off ran as s14 (``-j 8``, 19 minutes)::

  SIGNOFF FAIL ixf_tile (not signed off): 25 passed; failed: slack,
  electrical

  fail slew/func/ss_100C_1v60: 38 pins over; worst chain_out[130]
  1.007 ns (at most 0.75), output859/X 1.007 ns (at most 0.75)
  fail output_setup/func/ss_100C_1v60: -0.11912 ns,
  g_row[4].u_row.variant_out[1]$_DFF_P_/Q to chain_out[132]; 19 of 267
  endpoints miss, by 1.566 ns in all

This run does not judge the rebuilt tile. The make target for the views
stops at the routed database, and the final DEF and GDS that sign-off
reads were still s06's, so s14 timed s06's layout (``output859`` is the
``clkbuf_2`` beside ``chain_out[130]`` there) against the new load. The
rebuilt tile's own flow showed no slew violation and +0.055 ns of routed
setup (+0.101 ns for s06's layout). The change was taken back untested at
sign-off.

t46 and s16: t43 with the ECO's extra rounds
--------------------------------------------

The ECO's repair ends its rounds on the router's routed database at
three by default. With ``-rounds 8 -more_rounds`` it adds rounds that take
the limits in turns, worst first and far apart, and stops when a round
cures few. t46 is t43's routed database with this ECO (commit d4fd2c2): 15
rounds in 11 minutes, 413 pins at or over a limit on its own extraction
(475 after t43's three rounds), with setup (+0.329 ns) and hold
(+0.043 ns) as on t43 and no router violation. Its whole sign-off (s16,
on the repeat of t43's flow up to routing, which gave the same routed
database) gives::

  SIGNOFF OPEN ixf_top (not signed off): 29 passed; open: electrical

  fail slew/func/ss_100C_1v60: 237 pins over; worst chain_west907/A
  2.404 ns (at most 0.75)
  fail capacitance/func/ss_100C_1v60: 1 pins over; worst
  u_ctx_sram5.u_macro/dout0[16] 27.64 fF (at most 27.56)

The 55 pins fewer than s12 are all on long nets of the spine (104 left)
and two tile pins (17 left); the chain's 116 are unchanged, because its
nets are held from the repair. Setup (+0.412 ns) and hold (+0.058 ns) are
s12's.

t47: the chain inputs buffered at their pins
--------------------------------------------

The tile's own hook after global placement put a ``buf_4`` beside each
``chain_in`` pin and held it and the pin's net (133 buffers), so that the
setup repair could not move the wire to the capture flip-flop onto the
pin. On the tile's flow the pins then took 7 fF on average and 24 fF at
most in the slow view (49 and 114 fF before), and the flow's routed setup
rose from +0.101 to +0.179 ns. This tile was not signed off: s15, started
on it, read s06's final layout for the same reason as s14 and gave
s06's verdict and figures again (SIGNOFF PASS, setup +0.126 ns, hold
+0.016 ns), which stands as a repeat of s06.

The top's synthesis reads the tile's timing views, so t47 began from a
new synthesis of the top (16,415 cells against the frozen 16,923). Its
global routing failed with 192 gcell edges short of tracks (2,841 tracks
of congestion, against none short and 2,054 on t43), in the bus
channels under tiles 0 and 3 (up to 13 over a capacity of 21 to 25) and
across the spine's rows. The tile change was taken back with it; taking
new tile views into the top needs the channels under tiles 0 and 3
looked at again.

t48 and s17: a delay cell at axi_clk's root
-------------------------------------------

On t43's routed wires the ECO's re-aim found the ``axi_clk`` registers
0.70 ns ahead of ``clk``'s mean with its delay cells at the top of their
ladder. From t48 on it adds a ``clkdlybuf4s50_2`` beside the port while
the registers are short by more than 0.33 ns (about half a cell), places
it legally and routes its two nets again (commit 98dc2ba). On t48 one
cell took them to 5.263 ns against ``clk``'s 5.038 ns before routing, and
setup and hold stayed at +0.269 and +0.041 ns on the ECO's extraction.
Its repair then ran 36 rounds in 21 minutes (the rounds stop when the
last ones cure few limits, and this start kept curing) and ended with 346
pins at or over a limit on its own extraction, setup +0.297 ns and hold
+0.041 ns, with no router violation.

s17 (t48)::

  SIGNOFF OPEN ixf_top (not signed off): 29 passed; open: electrical;
  not applicable: frozen, rebuilt, faults, record

  fail slew/func/ss_100C_1v60: 203 pins over; worst chain_west907/A
  2.404 ns (at most 0.75), chain_diode_36/DIODE 2.404 ns (at most 0.75)
  fail capacitance/func/ss_100C_1v60: 1 pins over; worst
  u_ctx_sram5.u_macro/dout0[16] 27.64 fF (at most 27.56)

=========================================== ========== ========== ==========
Figure                                      t43, s12   t46, s16   t48, s17
=========================================== ========== ========== ==========
ECO rounds, minutes                         3, 10      15, 11     36, 21
ECO: pins at or over a limit, after         475        413        346
sign-off setup, ss (ns)                     +0.412     +0.412     +0.359
sign-off hold, worst corner (ns)            +0.058     +0.058     +0.026
pins over the slew limit, ss                292        237        203
of them at the chain's repeaters            116        116        118
of them at tile pins                        19         17         19
of them on long nets                        157        104        66
pins over the load limit, ss                1          1          1
axi_clk mean less clk mean, ss (ns)         -0.78      -0.78      +0.10
axi_clk mean less clk mean, tt (ns)         -0.37      -0.37      +0.12
axi_clk mean less clk mean, ff (ns)         -0.20      -0.20      +0.13
clock slew at tt (ps, limit 150)            110        110        112
static drop, top's worst (%)                1.280      1.280      1.281
=========================================== ========== ========== ==========

The worst hold is now a shift-mode path at ff from ``s_axi_wdata[30]`` into
the AXI slave's write data register (+0.026 ns): the port's budget counts
from ``axi_clk``'s mean arrival, which the new cell moved with the
registers. ``axi_clk``'s registers now sit within 0.13 ns of ``clk``'s
mean at every corner, which closes the last balance item of the clock
trees.

The project's own checks on s17 and s15
---------------------------------------

=================================== ================= ==========
Check                               Figure            Limit
=================================== ================= ==========
flat timing, setup, func, ss        +0.311 ns         >= 0
flat timing, hold, func, ff         +0.026 ns         >= 0
flat timing, setup, shift, ss       +16.669 ns        >= 0
flat timing, hold, shift, ff        +0.026 ns         >= 0
drop at the sensor's VDD, VSS pins  0.695%, 0.698%    2%
top's worst drop, VDD, VSS          1.281%, 1.244%    2.0%
top at a tile plus the tile, worst  0.619% (VSS)      3%
tile budgets, four places           53 of 64 met      all
scan shift, top                     32 chains         all pass
keep-out on the final layout        clean             clean
utilization, tile, final            57.7%             58 +- 3
utilization, top's rows             68.2% routed      not judged
=================================== ================= ==========

Of the 11 budget misses, nine are the early arrivals that s12 showed
(config_data at all four tiles, down to -0.170 ns, tile 0's operand bus,
chain_in at tiles 1 and 3, result_row at tiles 1 and 2). Two late
budgets that t43 met now miss: tile 0's reset (arrival 5.286 ns against
at most 4.5 ns), which runs from the synchronizer's bypass mux through 15
buffers and inverters, and tile 3's operand bus (7.357 ns against
7.2 ns). The top
times rst_n by its maximum delay alone and the tiles by their views, so
the ECO's rounds do not see these budgets; flat setup passes at
+0.311 ns. Each stands in signoff/pending with its figure.

``make signoff`` then ran as a whole on a fresh clone of commit c1c2c26
(82 minutes, beside CI): it rebuilt both levels from synthesis, and both
sign-off runs and every own check above gave the same verdicts and
figures (``SIGNOFF PASS ixf_tile``; ``SIGNOFF OPEN ixf_top (not signed
off): 29 passed; open: electrical``). CI's clean run of ``.ci/run`` on
commit 98dc2ba passed all 31 steps in 4,768 s and gave t48's final DEF
exactly. Not run: the scan shift simulation on gate delays with a
capture cycle.
