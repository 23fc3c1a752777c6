t40 and t41, s09 and s10: the repeater columns, the held trees and axi_clk
==========================================================================

t40 and t41 are the top's runs after the first full pass (t38, s08). They
act on its open electrical items, its met4 hole and on ``axi_clk``'s
unbalanced tree; t41 is built from the files of commit 4303049 and went
through the whole sign-off (s10, ``signoff run signoff/ixf_top.toml -j 8
--record``, 26 minutes). t40 went through it as s09.

What t38 showed
---------------

* The repeater columns beside the tile row held 177 (west) and 175 (east)
  of the repair's buffers besides the chain's repeaters: buffers of tile
  0's and tile 3's operand and result nets, which the repair put in the
  nearest rows because the bus channels have none. Their wires crossed the
  tiles on met5, where the returning chain needs 133 of 143 tracks.
* One ``buf_4`` drove 85 scan enable pins (2.05 ns at s08), where the
  placed tree had 19 on it. Under case analysis the tree carries no timed
  path, and the setup repair after the clock tree (3,173 buffers removed)
  took its buffers out for area.
* ``test_mode`` reached the four tiles and two reset muxes on one wire
  from its port: the flow gives a port under case analysis no input
  buffer, and the design repair does not buffer a net that a port drives.
  On t38 the ECO's round happened to mend it; held, it stayed (t40, 2.93 ns).
* The ECO's extraction read t40 at +0.119 ns of setup where sign-off read
  -0.237 ns (s09). On the failing path the launching register's clock
  came 0.62 ns later at sign-off and tile 3's clock pin 0.34 ns later: the
  ECO used the platform's nominal rules and the technology LEF's cut
  resistances (via3 0.38 ohm, via4 0.006 ohm), sign-off's slow corner the
  kit's max rules and the kit's published cut resistances (via3 3.41 ohm,
  via4 0.38 ohm). With these in the ECO it read t40 at -0.251 ns.

Changes
-------

t40 (commits e56c2f9 and 988606a, first part):

* The free sites of both repeater columns are filled with fixed decap and
  fill cells before global placement (1,568 cells). A hard blockage over
  the columns failed the placement check over the fixed taps and
  repeaters (``DPL-0033``, 621 fixed cells under a blockage).
* After the clock tree, the ``test_mode`` and ``scan_en`` trees and the
  SRAMs' signal nets (789) are repaired with 40% of slew and load in hand,
  every other net held; the two trees are then held (dont_touch) through
  the later repairs.
* ``axi_clock.tcl`` puts delay cells between ``axi_clk``'s port and its
  tree until the ``axi_clk`` registers' mean reaches ``clk``'s.

t41 (the rest of 988606a, e56c2f9, 16af409 and 4303049):

* ``test_mode`` and ``scan_en`` get a buffer beside their ports before the
  repair.
* The trees are freed at the end of the repair on the global routes, for
  the router's antenna repair: held, one scan enable net kept a met4
  antenna ratio of 1,264 against 400 (s09).
* The chain's 133 wires get a length limit of 5% over the straight way
  between the columns (2,405 um), which the routers take first.
* The ECO extracts with the kit's max rules and cut resistances, and
  re-aims the tiles' and ``axi_clk``'s delay cells on the extracted wires
  (``clock_reaim.tcl``) before the routed repair.
* The final GDS gets met4 over holes under 0.2 um2 (``hole_fill.py``). On
  t40's GDS it filled the one hole that s09 reported, at (1571.48,
  1141.56) um; t41 had none.

Figures
-------

===================================== ========= ========= =========
Figure                                t38, s08  t40, s09  t41, s10
===================================== ========= ========= =========
global-route overflow (tracks)        1,920     1,546     2,063
congested met5 gcell edges            --        3         19
global-route setup (ns)               --        -0.260    +0.362
detailed routing (minutes)            20        34        8
router violations at the end          0         0         0
ECO's round                           kept      undone    undone
sign-off setup, ss (ns)               +0.129    -0.237    +0.404
sign-off hold, worst corner (ns)      +0.076    +0.037    +0.059
pins over the slew limit, ss          1,178     792       464
pins over the load limit, ss          5         7         7
antenna                               pass      1 net     pass
DRC (rule m4.7 holes)                 1         1         0
clock slew at tt (ps, limit 150)      127       141       158
clk / axi_clk mean at ss (ns)         5.52/1.57 5.53/5.04 4.91/4.18
clk / axi_clk mean at ff (ns)         1.96/0.58 1.92/1.87 1.73/1.55
power (mW)                            229       227       225
===================================== ========= ========= =========

The ECO's rounds on t40 and t41 were undone by the tool: the repeaters
that its design repair asked for along long wires found no legal rows in
the bus band and channels (``DPL-0033``), and a second try took the wires
of too many nets. On t41 the re-aim changed no cell: the tiles' clock
pins sat 0.10 to 0.26 ns short of their aim with setup met, where each
step cost slack, and ``axi_clk``'s delay cells were already the largest
of their width.

s10 (t41)::

  SIGNOFF FAIL ixf_top (not signed off): 27 passed; failed: drc, clocks;
  open: electrical; not applicable: frozen, rebuilt, faults, record

  fail slew/func/ss_100C_1v60: 464 pins over; worst chain_west869/A
  2.393 ns (at most 0.75)
  fail capacitance/func/ss_100C_1v60: 7 pins over; worst
  u_ctx_sram7.u_macro/dout0[12] 35.7 fF (at most 27.56)
  fail slew/func/tt_025C_1v80: 158.1 ps (at most 150),
  u_axi_slave.s_axi_rdata[11]$_DFFE_PP0P_/CLK; 3 of 4049 pins over
  fail pending/rule/m4.7: nothing fails under the pending row
  ixf_top:drc:rule/m4.7: remove the row

DRC failed only on its stale pending row, now removed. The 464 slew pins
at ss are 126 at the returning chain's repeaters and diodes, 86 in the
``scan_en`` tree, 25 tile pins and 227 on long nets of the loader and the
spine. Of the chain's wires, 40 still leave met5: the router takes them
down from the columns into the bus channels and band below the tile row
(one runs from y = 1,511 um at the east column down to y = 1,343 to 1,415
um, west along the channels, and up the west column). In the ``scan_en``
tree one ``buf_2`` drives 14 scan enable pins that spread over 46 by 17 um
when placed and over 490 by 400 um after the setup repair after the tree,
which the hold on the tree does not stop from moving its loads. The clock
slew misses at three AXI read-data registers under one ``clkbuf_4`` leaf
of ``axi_clk``'s tree (51 fF), which the tree builder aims at 162.8 ps on
placement's wires.

``axi_clk`` is now within 0.73 ns of ``clk``'s mean at ss, 0.35 ns at tt
and 0.19 ns at ff (s10), against 3.96 ns at ss on t38.

The project's own checks on s10 and s06
---------------------------------------

=================================== ================= ==========
Check                               Figure            Limit
=================================== ================= ==========
flat timing, setup, func, ss        +0.265 ns         >= 0
flat timing, hold, func, ff         +0.059 ns         >= 0
flat timing, setup, shift, ss       +16.682 ns        >= 0
flat timing, hold, shift, ff        +0.059 ns         >= 0
drop at the sensor's VDD, VSS pins  0.693%, 0.697%    2%
top's worst drop, VDD, VSS          1.280%, 1.243%    2.0%
top at a tile plus the tile, worst  0.619% (VSS)      3%
tile budgets, four places           55 of 64 met      all
scan shift, top                     32 chains         all pass
keep-out on the final layout        clean             clean
=================================== ================= ==========

Every late budget now holds, among them tile 0's reset (-0.323 ns on
t38, +0.104 ns now) and tile 3's operand bus. The nine misses are early
arrivals (config_data at all four tiles, down to -0.186 ns; operand,
result_row and chain_in by 0.015 to 0.041 ns), which the tiles' own hold
margins absorb: flat hold passes at ff.

Next
----

* The ``scan_en`` tree: repair it again after the setup repair after the
  tree and after the repair on the global routes, before holding it.
* The returning chain: room on met5 over the tile row (the grid's straps
  there, or the hops), or a third column of repeaters in the gap between
  tiles 1 and 2, which has no rows now.
* ``axi_clk``'s leaves: a tighter slew aim for the tree builder
  (``-max_slew``), so that leaves under 150 ps at tt survive routing.
* Long nets: rows for repeaters where the ECO asks for them.
