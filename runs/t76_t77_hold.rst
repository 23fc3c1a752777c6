t76 and t77: the ECO's hold round, and hold delay at the tiles' inputs
=====================================================================

Both runs start from s19's routed database (the router's output of t73's
layout, built again by ``make signoff`` on commit 2ccb688) and redo only
the ECO stage and what follows it, at four threads.

t76: the hold round in the flow
-------------------------------

t75 mended s19's hold miss on the AXI read data by hand. t76 runs the same
round as the last step of ``tools/top_eco.tcl`` (commit 9e65a6a): after
the routed repair rounds, the slow corner is extracted on the kit's max
rules and the fast corner on its min rules, and each endpoint still under
the hold margin of 0.03 ns, with more than 1.5 ns of setup, gets a
``dlygate4sd3_1`` placed at the endpoint; the other cells stay locked
through legalization, and only the nets whose pins changed are routed
again. The flow's report of the routed top (``flow/ixf_top/report.tcl``)
now extracts the same way, so the flow gate reads the figure that the
round closed.

========================================= ============ ============
ECO step (t76, the ECO's extraction)      Setup (ns)   Hold (ns)
========================================= ============ ============
before the ECO                            -0.042       +0.055
after the clock re-aim                    -0.042       -0.051
after the repair rounds (max rules)       +0.301       +0.042
each corner on its own rules              +0.307       -0.119
after the hold round (27 cells)           +0.307       +0.031
flow's report of the routed top           +0.306       +0.031
========================================= ============ ============

The 27 endpoints are 19 bits of ``u_axi_slave.s_axi_rdata`` and 8 of tile
3's ``config_data``; 56 nets were routed again and the router left no
violation. The cell area grew by 272 um2. The round took 28 minutes with
the fill and the final stage.

Sign-off on t76's layout, ``signoff run signoff/ixf_top.toml --only
slack,electrical`` (the timing group of the top, at eight threads)::

  OPEN  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 27 pins over; worst load_slew79517/A 0.8816 ns (at most 0.75)
  FAIL  slack        45 of 46 items passed
        fail pending/*: nothing fails under the pending row ixf_top:slack: remove the row
  figures: period_ns=8.978 setup_slack_ns=0.30483 hold_slack_ns=0.027

So hold is met at every corner at sign-off (+0.027 ns, against -0.111 ns
on s19), and the only failure was the pending row that no longer had a
miss under it; it was removed (commit 97f7547). The slew pins fell from
30 to 27: of the chain, only two eastern halves are left (``chain_middle1140``
and ``1161``, with their diodes and the ``chain_east`` cells that drive
them, 0.77 to 0.79 ns); the other 21 are repair buffers on the spine's
long nets, as on s19.

Flat timing and the tile budgets on t76's layout (``make check-flat-timing
check-tile-budgets`` on the outputs of that sign-off run)::

  PASS flat_timing_setup_func_ss: worst slack +0.300 ns
  PASS flat_timing_hold_func_ff: worst slack +0.027 ns
  PASS flat_timing_setup_shift_ss: worst slack +16.933 ns
  PASS flat_timing_hold_shift_ff: worst slack +0.027 ns

The tile budgets: 48 of 64 figures met (s18: 53). Tile 0's reset, 5.286 ns
against 4.5 ns on s18, is now 4.222 ns, since the tile's views carry the
late window of ``rst_n`` (commit 074ca36). The 16 misses:

============ ================== ========== ======================================
Tile         Figure             Margin     Pin
============ ================== ========== ======================================
0            config, early      -0.072     config_data[58]
0            operand, early     -0.002     operand_a[65]
0            operand, late      -0.028     operand_a[12]
1            chain_in, early    -0.004     chain_in[130]
1            config, early      -0.122     config_data[51]
1            issue, early       -0.030     issue_variant[1]
2            chain_in, early    -0.038     chain_in[130]
2            config, early      -0.159     config_data[42]
2            result_row, early  -0.107     result_row[0]
2            chain_out, early   -0.071     chain_out[38]
3            chain_in, early    -0.226     chain_in[130]
3            config, early      -0.278     config_data[8]
3            operand, early     -0.066     operand_a[32]
3            operand, late      -0.046     operand_c[119]
3            result_row, early  -0.063     result_row[0]
3            result, late       -0.052     result[125]
============ ================== ========== ======================================

Tile 3 carries the largest early misses and the late result: the ECO's
re-aim moves its clock pin from 3.615 to 3.986 ns at ss against an aim of
3.847 ns (one step of its delay cell), so it sits 0.37 ns after tile 2's
pin, which stays at 3.615 ns. The chain hop from tile 2 into tile 3
therefore arrives early at tile 3 (and leaves tile 2's chain_out without
its outside delay), and tile 3's results leave later.

t77: a delay cell at each tile input that arrives early
-------------------------------------------------------

The tile's views carry only the tile's own hold checks, not the early
side of its port budgets, and early-side windows in the views had taken
581 hold buffers into the spine before routing (t54). t77 tried the
budgets in the ECO's hold round instead, where only the pins that miss
are touched: for each operand, issue, result-row and configuration input
of each tile, the early arrival at its driver at the fast corner, counted
from the tile's clock pin plus its view's insertion delay, was held to
0.2 ns plus a margin of 0.12 ns (the ECO's figure read 0.06 to 0.11 ns
above the flat timing's on s19), and each pin under it, with room under
its late budget, got a ``dlygate4sd3_1`` at the tile's pin. Chain inputs
were left out, because their hops cross the 40 um cell-free gap between
the tiles and a delay cell would be legalized below the tile row.

212 tile inputs took a cell (8 had too little of the late budget), with
the 27 hold endpoints, and 480 nets were routed again. Detailed routing
did not close: 10,364 violations after its first pass, 2,767 after the
last of seven, and the router's note gave the cause as too little room. The configuration
pins are 64 in 55 um at the lower edge of each tile, so about 50
delay cells a tile and their nets land in the bus band's upper rows,
which carry the spine's long nets. The extraction after it refused the
layout (1,785 faults, where nets touch), so t77 has no timing figure. The budget code was
taken out of the ECO before the commit of the hold round; the early
budgets stay in signoff/pending with both attempts named.

What this leaves
----------------

- The hold round is kept (t76). The clean ``make signoff`` of the
  commit that carries it is s20.
- Early budgets at the tiles' inputs: two attempts (t54, t77) could not
  give the spine the delay cells. A third would spread them: a delay cell
  per pin at the register that drives it in the spine, where the rows are
  less crowded than at the tile's edge, or a finer clock re-aim at tile 3,
  whose late clock makes most of its misses.
