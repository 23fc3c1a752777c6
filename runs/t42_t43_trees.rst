t42 and t43, s11 and s12: the trees repaired again, and the ECO's margin
========================================================================

t42 repeats t41 from the clock tree on, and t43 repeats t42's ECO on its
routed database with a larger setup margin. t43 is built from the files
of commit 04f448c and went through the whole sign-off (s12, ``signoff run
signoff/ixf_top.toml -j 8 --record``); t42 went through it as s11. Both
keep t41's placement.

What s10 (t41) showed
---------------------

* The clock tree step moved a clock gate (``u_ctx_loader.u_read_data_gate``)
  630 um towards its sinks, and registers moved up to 160 um in the same
  step, after the ``scan_en`` tree had been repaired. One ``buf_2`` of that
  tree then drove 14 scan enable pins spread over 490 by 400 um (46 by 17
  um when placed), 1.95 ns of slew at sign-off. A scratch session showed
  the move in ``clock_tree_synthesis`` itself for the clock gate, and that
  the tool's design repair mends the net at once on the moved cells.
* The same moves stretched one leaf of ``axi_clk``'s tree (a ``clkbuf_4``
  over three AXI read-data registers, 51 fF) to 158 ps of clock slew at tt
  against 150 ps.

Changes
-------

t42 (commit 8d128c4):

* The ``test_mode`` and ``scan_en`` trees are repaired once more, with
  every other net held, after the setup repair that follows the tree (155
  buffers in 151 nets on t42) and again on the global routes after their
  repairs (113 buffers in 110 nets). The trace of the trees follows every
  kind of buffer and inverter that the repairs use; with ``buf`` and
  ``inv`` alone it stopped at a ``clkbuf_1`` that the repair had chosen,
  and a first t42 was stopped for it before detailed routing.
* Clock leaves whose register pins are over 0.17 ns at the slow corner on
  placement's wires step up a ``clkbuf`` size (14 leaves).

t43 (commits ddd9708 and 04f448c): the ECO keeps 0.3 ns of setup in hand
instead of 0.05 ns. On t42 its rounds ended at +0.065 ns on its own
extraction and sign-off read +0.201 ns (s11), but flat timing across both
levels read -0.052 ns, on tile 0's results into the writeback
(``u_tile0/result_row_q[2]`` to ``u_writeback.result[31]``): the ECO and
sign-off time the tiles by their views.

Figures
-------

===================================== ========== ========== ==========
Figure                                t41, s10   t42, s11   t43, s12
===================================== ========== ========== ==========
clock-tree WNS, functional (ns)       +0.793     +0.640     +0.640
global-route overflow (tracks)        2,063      2,054      2,054
global-route setup (ns)               +0.362     +0.368     +0.368
detailed routing (minutes)            8          7          7
ECO setup before, after (ns)          .300/.298  .269/.065  .269/.329
pins at or over a limit, ECO, after   620        480        475
sign-off setup, ss (ns)               +0.404     +0.201     +0.412
sign-off hold, worst corner (ns)      +0.059     +0.057     +0.058
flat setup ss / hold ff (ns)          .265/.059  -.052/.057 .289/.058
pins over the slew limit, ss          464        295        292
pins over the load limit, ss          7          1          1
clock slew at tt (ps, limit 150)      158        110        110
DRC                                   0          0          0
===================================== ========== ========== ==========

Of s12's 292 slew pins at ss, 116 are at the returning chain's repeaters
and diodes (50 western inputs, up to 2.40 ns), 19 at tile pins and 157 on
long nets of the loader and the spine; none is in the ``test_mode`` or
``scan_en`` tree (86 on s10). The one load pin is an SRAM data output at
27.64 fF against 27.56 fF.

s12 (t43)::

  SIGNOFF FAIL ixf_top (not signed off): 28 passed; failed: clocks;
  open: electrical; not applicable: frozen, rebuilt, faults, record

  fail slew/func/ss_100C_1v60: 292 pins over; worst chain_west907/A
  2.404 ns (at most 0.75)
  fail capacitance/func/ss_100C_1v60: 1 pins over; worst
  u_ctx_sram5.u_macro/dout0[16] 27.64 fF (at most 27.56)
  fail pending/*: nothing fails under the pending row ixf_top:clocks:
  remove the row

Clocks failed only on their stale pending row, now removed: the clock slew
is 110 ps at tt. With the pending list of commit 6651545 the whole
sign-off of the same layout (s13, ``-j 6``, 32 minutes) gives::

  SIGNOFF OPEN ixf_top (not signed off): 30 passed; open: electrical;
  not applicable: frozen, rebuilt, faults
 Every other check passes: setup +0.412 ns at ss and hold
+0.058 ns, DRC, LVS, antennas, drop (1.28%), bench, coverage (99.8% of
lines, 99.1% of branches) and mutants (96.7%, control 95.0%). ``axi_clk``'s
registers sit 0.78 ns ahead of ``clk``'s mean at ss, 0.37 ns at tt and
0.20 ns at ff; power is 225 mW.

Clock trees of t43, by our own measurement on the ECO's extraction at the
slow corner (``eco.log``, before its rounds): the ``clk`` registers' mean
arrival is 5.04 ns, the tiles' clock pins 3.26 to 3.42 ns, so that with
the tile's own insertion of 2.00 ns the tiles' registers sit 0.23 to 0.38
ns after the top's mean (aim 0.5 ns), and the ``axi_clk`` registers' mean
is 4.34 ns. Sign-off counts the top's registers only: 4.95 ns for ``clk``
with 0.51 ns of skew, 4.17 ns for ``axi_clk``, 110 ps of clock slew at tt
and 0.27 ns between the port registers and their mean (s12).

The project's own checks on s12 and s06
---------------------------------------

=================================== ================= ==========
Check                               Figure            Limit
=================================== ================= ==========
flat timing, setup, func, ss        +0.289 ns         >= 0
flat timing, hold, func, ff         +0.058 ns         >= 0
flat timing, setup, shift, ss       +16.669 ns        >= 0
flat timing, hold, shift, ff        +0.058 ns         >= 0
drop at the sensor's VDD, VSS pins  0.693%, 0.696%    2%
top's worst drop, VDD, VSS          1.280%, 1.243%    2.0%
top at a tile plus the tile, worst  0.618% (VSS)      3%
tile budgets, four places           55 of 64 met      all
scan shift, top                     32 chains         all pass
keep-out on the final layout        clean             clean
utilization, top's rows             56.6% placed      55 +- 5
=================================== ================= ==========

The nine budget misses are early arrivals: config_data at all four tiles
(down to -0.169 ns), tile 0's operand bus (-0.042 ns), chain_in at tiles 1
and 3 (-0.022 and -0.015 ns) and result_row at tiles 1 and 2 (-0.006 and
-0.017 ns). Each stands in signoff/pending with its figure.

Open after t43: the returning chain's detour (the floorplan chapter's open
points), long nets in the bus band and channels, whose repeaters the ECO
finds no rows for, and the early arrivals at the tiles.
