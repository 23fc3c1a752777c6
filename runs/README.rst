Runs
====

Each run that decided something has a record beside this page. Slack is in
ns at the slow corner (ss, 100 C, 1.60 V) with 5% derate and the
constraints' uncertainty. Hold is the worst of both corners. Placed and
clock-tree figures use wire estimates from placement. Routed figures use
the router's own extraction from r04 on, and the global routes in r03.
All of them are estimates until sign-off extracts the layout. Overflow counts tracks over the global
router's adjusted capacity. Area is the standard-cell area with taps and
the utilization of the core.

========================= ======== ============== ======= ======= ======= ======== ====== =====================
Run                       Level    Stage reached  WNS     TNS     Hold    Overflow DRC    Area (um2, util.)
========================= ======== ============== ======= ======= ======= ======== ====== =====================
r01                       tile     synthesis      -1.08   -240.7  --      --       --     142,876 (synthesis)
r01                       top      synthesis      -1.87   -78.0   --      --       --     166,009 own cells
r02                       tile     clock tree     -0.41   -39.0   0.150   --       --     177,617 (72%)
r03                       tile     detailed route +0.034  0.000   0.131   10,475   0      201,530 (80%)
r04                       tile     detailed route -0.070  -0.323  0.132   25       0      196,211 (78%)
r05                       tile     detailed route -0.073  -0.704  0.132   --       0      not recorded
r06                       tile     detailed route +0.079  0.000   0.053   253      0      200,398 (79%)
r07                       tile     GDS            -0.060  -0.310  0.075   942      0      244,916 (79%)
r08                       tile     GDS            -0.078  -0.090  0.061   91       0      246,040 (79%)
r09                       tile     GDS            -0.105  -0.105  0.006   165      0      241,751 (78%)
r10                       tile     GDS            +0.098  0.000   -0.008  287      0      247,330 (80%)
r11                       tile     GDS            +0.165  0.000   0.005   94       0      246,429 (79%)
r12                       tile     GDS            +0.103  0.000   0.005   163      0      242,698 (78%)
r13                       tile     GDS            +0.047  0.000   0.027   310      0      244,789 (79%)
r14                       tile     GDS            -0.435  -3.166  0.044   --       0      not recorded
r15                       tile     GDS            -0.193  -12.748 0.096   --       0      not recorded
r16                       tile     GDS            +0.101  0.000   0.132   45       0      244,489 (79%)
t01                       top      clock tree     -0.051  --      --      --       --     296,583 own (23.8%)
t02                       top      global route   -0.165  --      --      48,203   --     297,291 own (23.8%)
t03                       top      global route   -0.759  -47.6   --      13,667   --     not recorded
t04                       top      global route   -0.767  --      --      14,608   --     not recorded
t05                       top      global route   -0.210  -3.5    --      26,927   --     312,507 own (23.7%)
t06                       top      global route   -1.213  --      --      12,126   --     not recorded
t07                       top      global route   -0.670  --      --      31,212   --     309,656 own (23.4%)
t08                       top      global route   -1.796  --      --      17,649   --     310,545 own (52.2%)
t09                       top      global route   -1.252  --      --      31,614   --     not recorded
t10                       top      global route   -1.957  --      --      13,894   --     not recorded
t11                       top      global route   -1.927  --      --      39,805   --     314,756 own (52.9%)
t12                       top      global route   --      --      --      10,275   --     not recorded
t13                       top      global route   --      --      --      20,542   --     not recorded
t14                       top      global route   +0.060  0.000   0.137   8,820    --     not recorded
t15                       top      global route   -0.200  -0.436  0.150   49,314   --     not recorded
t17                       top      global route   -0.196  -0.529  0.150   27,027   --     not recorded
t18                       top      global route   -0.120  -0.253  0.150   1,919    --     250,582 own (35.4%)
t19                       top      global route   -0.476  -3.751  0.087   4,306    --     240,542 own (56.1%)
t20                       top      placement      --      --      --      --       --     not recorded
t21                       top      global route   +0.017  0.000   0.146   1,926    --     242,011 own (56.4%)
t22                       top      clock tree     --      --      --      --       --     not recorded
t23                       top      global route   -2.250  -552.1  0.004   2,218    --     242,574 own (56.6%)
t24                       top      global route   -2.246  -302.8  -0.005  3,079    --     242,574 own (56.6%)
t25                       top      detailed route -0.220  -1.263  0.133   3,613    0      313,817 own (73.2%)
t26                       top      global route   --      --      --      3,610    --     not recorded
t27                       top      detailed route -0.545  -10.8   0.102   3,610    2,407  not recorded
t28                       top      global route   --      --      --      --       --     not recorded
t29                       top      detailed route -0.562  -7.8    -0.012  --       7,901  not recorded
t30                       top      global route   +0.179  --      0.081   8,945    --     not recorded
t31                       top      global route   +0.005  --      0.085   6,117    --     not recorded
t32                       top      global route   +0.678  --      0.082   6,291    --     not recorded
t33                       top      detailed route -0.125  --      0.033   1,382    0      not recorded
t34                       top      detailed route -0.558  -7.9    0.054   1,382    *      not recorded
t35                       top      detailed route -0.125  --      0.033   1,382    0      not recorded
t36                       top      GDS            -0.130  -0.368  0.032   1,382    0      320,850 all cells
t37                       top      global route   --      --      --      3,759    --     not recorded
t38                       top      GDS            +0.063  0.000   0.070   1,920    0      331,358 all cells
t40                       top      GDS            +0.119  0.000   0.036   1,546    0      317,940 all cells
t41                       top      GDS            +0.298  0.000   0.078   2,063    0      317,463 all cells
t42                       top      GDS            +0.065  0.000   0.043   2,054    0      317,239 all cells
t43                       top      GDS            +0.329  0.000   0.043   2,054    0      317,214 all cells
t44                       top      ECO            +0.306  0.000   0.073   2,114    0      not recorded
t45                       top      global route   --      --      --      1,439    --     not recorded
t46                       top      GDS            +0.329  0.000   0.043   2,054    0      319,510 all cells
t47                       top      global route   --      --      --      2,841    --     not recorded
t48                       top      GDS            +0.297  0.000   0.041   2,054    0      321,640 all cells
t49                       top      ECO            +0.309  0.000   0.070   1,824    --     not recorded
t50                       top      detailed route +0.179  0.000   0.066   1,683    --     not recorded
t51                       top      ECO            +0.029  0.000   0.044   1,615    0      not recorded
t52                       top      detailed route +0.006  0.000   0.072   1,517    4      not recorded
t53                       top      global route   --      --      --      2,853    --     not recorded
s18 (t48's layout again)  top      GDS            +0.297  0.000   0.041   2,054    0      321,640 all cells
t54                       top      global route   +0.249  --      -0.177  3,886    --     not recorded
t55                       top      global route   +0.787  --      0.066   4,300    --     not recorded
t56                       top      detailed route +0.059  0.000   0.068   1,679    492    not recorded
t57                       top      ECO (stopped)  -0.230  --      0.020   2,245    0      not recorded
t58                       top      global route   +0.795  --      0.077   1,489    --     not recorded
t59                       top      global route   +0.790  --      0.079   1,860    --     not recorded
t60                       top      global route   +0.644  --      0.081   4,835    --     not recorded
t61                       top      ECO            +0.204  0.000   0.047   1,713    0      not recorded
t62                       top      ECO            +0.308  0.000   0.040   1,897    0      not recorded
t63                       top      global route   +0.002  --      -0.036  2,722    --     not recorded
t64                       top      global route   +0.715  --      0.080   3,854    --     not recorded
t65                       top      global route   -0.037  --      0.070   1,096    --     not recorded
t66                       top      ECO            +0.307  0.000   0.060   932      0      not recorded
t67                       top      global route   +0.309  --      0.061   197      --     not recorded
t68                       top      ECO            +0.184  0.000   0.101   271      0      not recorded
t69                       top      ECO            +0.322  0.000   0.070   1,234    0      not recorded
t70                       top      global route   +0.715  --      0.080   3,789    --     not recorded
t71                       top      ECO (stopped)  +0.236  --      0.059   898      --     not recorded
t72                       top      ECO (stopped)  +0.308  --      0.039   1,672    --     not recorded
t73                       top      ECO            +0.301  0.000   0.042   1,696    0      not recorded
t74                       top      ECO (stopped)  --      --      --      --       1,093  not recorded
s19 (t73's layout again)  top      GDS            +0.301  0.000   -0.111  1,696    0      331,440 all cells
t75                       top      ECO            +0.229  0.000   0.031   --       0      not recorded
t76                       top      ECO            +0.306  0.000   0.031   --       0      331,713 all cells
t77                       top      ECO (failed)   --      --      --      --       2,767  not recorded
s20 (t76's layout again)  top      GDS            +0.306  0.000   0.027   --       0      331,713 all cells
t78                       top      ECO            +0.310  0.000   0.031   1,257    0      323,510 all cells
t79                       top      ECO            +0.307  0.000   0.031   --       0      not recorded
s21 (t79's layout again)  top      GDS            +0.307  0.000   0.023   --       0      323,974 all cells
t80                       top      GRT (failed)   --      --      --      --       --     not recorded
t81                       top      ECO            +0.309  0.000   0.039   1,441    0      not recorded
t82 (t79 again)           top      ECO            +0.309  0.000   0.031   1,257    0      not recorded
t83                       top      GRT (failed)   --      --      --      3,275    --     not recorded
t84                       top      GRT (stopped)  -0.296  --      0.054   --       --     not recorded
t85                       top      GRT (failed)   --      --      --      3,204    --     not recorded
t86                       top      GRT (failed)   --      --      --      2,602    --     not recorded
t87                       top      GRT (failed)   --      --      --      5,874    --     not recorded
t88                       top      GRT (failed)   --      --      --      1,413    --     not recorded
t89                       top      ECO            +0.310  0.000   0.034   1,585    0      not recorded
s22 (t89 again)           top      GDS            +0.310  0.000   0.027   --       0      320,524 all cells
s23 (t89 again)           top      GDS            +0.310  0.000   0.027   --       0      320,524 all cells
t90                       top      DRT (stopped)  --      --      --      1,150    27,851 not recorded
t91                       top      ECO            +0.364  0.000   0.033   14       0      not recorded
t92                       top      ECO            +0.328  0.000   0.033   14       0      not recorded
t93 (t91's routes)        top      ECO            +0.334  0.000   0.033   14       0      not recorded
t94                       top      DRT (failed)   --      --      --      180      10,659 not recorded
t95                       top      ECO            +0.306  0.000   0.031   180      0      not recorded
t96                       top      ECO            +0.315  0.000   0.032   12       0      not recorded
t97                       top      DRT (stopped)  --      --      --      1,712    16,012 not recorded
s24 (t95 again)           top      GDS            +0.306  0.000   0.025   --       0      323,274 all cells
s25 (t95 again)           top      GDS            +0.306  0.000   0.025   --       0      323,274 all cells
t98                       top      ECO            +0.315  0.000   0.029   164      0      not recorded
t99                       top      ECO            +0.222  0.000   0.029   164      0      not recorded
t100                      top      ECO            +0.353  0.000   0.029   164      0      not recorded
s26 (t100 again)          top      GDS            +0.353  0.000   0.034   --       0      313,970 all cells
s27 (t100 again)          top      GDS            +0.353  0.000   0.034   --       0      313,970 all cells
t101                      tile     GDS            +0.111  0.000   0.108   --       0      not recorded
t102                      tile     GDS            +0.111  0.000   0.110   --       0      not recorded
t103                      tile     GDS            +0.117  0.000   0.113   --       0      not recorded
t104                      tile     GDS            +0.111  0.000   0.111   --       0      not recorded
t105                      tile     GDS            +0.116  0.000   0.108   --       0      not recorded
t105                      top      ECO (failed)   --      --      --      273      1,727  not recorded
t106                      top      ECO (stopped)  --      --      --      273      --     not recorded
t107                      top      ECO (failed)   --      --      --      273      1,403  not recorded
t108                      top      ECO (failed)   --      --      --      273      1,628  not recorded
t109                      top      ECO            -0.043  -0.043  0.039   273      0      not recorded
s28 (t105 again)          tile     GDS            +0.179  0.000   0.015   --       0      238,861 all cells
s28 (t109 again)          top      GDS            +0.070  0.000   0.072   --       0      327,015 all cells
t110                      top      GDS            +0.305  0.000   0.035   164      0      not recorded
s29 (t105 again)          tile     GDS            +0.179  0.000   0.015   --       0      238,861 all cells
s29 (t110 again)          top      GDS            +0.382  0.000   0.075   --       0      318,882 all cells
========================= ======== ============== ======= ======= ======= ======== ====== =====================

Records: ``r01_synthesis.rst``, ``r03_tile_route.rst``,
``r04_route_layers.rst``, ``r06_setup_margin.rst``, ``r07_five_rows.rst``,
``r09_chain_pins.rst``, ``r11_repair_margins.rst``,
``r13_input_hold.rst`` and ``r14_chain_for_the_top.rst`` (r14 to r16),
and the tile's sign-off runs in ``s01_tile_signoff.rst``,
``s02_tile_signoff.rst``, ``s03_tile_signed_off.rst`` and
``s05_tile_signed_off_again.rst`` (SIGNOFF PASS),
and the top's first in ``s04_top_first_signoff.rst``. From r07 on the tile has five rows. The sign-off
timing checks alone gave r11 +0.204 ns of setup and +0.002 ns of hold,
r12 +0.194 and -0.007, and r13 +0.100 and +0.012.

r01 used scratch constraints, because the constraints did not exist yet,
and r02 as well. Its clock-tree figure is not a real miss (see r03). r05
built the clock tree from clock buffers only (``CTS_BUF_LIST``). The
latency stayed at 1.82 to 1.92 ns and the skew rose from 72 to 98 ps, and
the change was kept only because clock cells are the customary choice.

The t runs are the top's, recorded in ``t01_top_first_place.rst``,
``t02_top_congestion.rst`` (t02 to t04), ``t05_top_taller_tile.rst`` (t05
and t06), ``t07_top_rows.rst`` (t07 and t08),
``t09_top_chain_return.rst`` (t09 to t14) and ``t15_top_spine.rst`` (t15
to t22). Their WNS is after the clock tree and its repair, their overflow
is the global router's total congestion at the end of its iterations, and
their area is the top's own standard cells with the share of the rows
they fill. Up to t11 the repair was the flow's own, and from t14 on it is
ours against the built tree, with the WNS over all paths (``scan_en``
included). From t18 on the die is 2,450 by 2,040 um and the share is that
of the rows for logic (see the floorplan chapter). t16 repeated t15 with
the same figures. t18 and t21 end global routing without an error, with no
gcell edge over its tracks, and their overflow counts tracks over the
router's adjusted capacity. t12 on read a stand-in of the tile abstract
with the chain pins spread and ordered for the top. None of these
reached detailed routing.

t30 to t38 are recorded in ``t30_top_read_copies.rst``. t30 to t32 and t37
stopped in global routing, and their WNS and hold are those after the
tree. t34 (*) was stopped in detailed routing at 58,054 violations, and its
timing is that of its global routes. t33, t35 and t36 give the router's
extraction on the routed top before the ECO, t38 after it, and t36 and
t38 the cell area that sign-off measured (s07, s08). The sign-off runs of
the frozen RTL, s06 (tile) and s07 and s08 (top), are recorded in
``s06_s08_signoff.rst``.

t23 to t28 are recorded in ``t23_top_tile_clock.rst``. They read the
tile's own abstract and timing views written from its routed database.
Their figures are those of the stage reached, for the functional paths
(``test_mode`` and ``scan_en`` at 0), with the router's own extraction at
detailed route. t27's and t29's timing is that of their global routes,
because the extraction refused t27's faulty routing and t29 was stopped
in detailed routing. Their area is taken at placement,
except t25's, which counts the routed cells (tree, repair, hold and
antenna cells, no fill) in the same rows.

t40 and t41 are recorded in ``t40_t41_columns.rst``, with their sign-off
runs s09 and s10. t40's timing is the router's extraction with the
platform's nominal rules after its ECO, whose round the tool undid. From
t41 on the ECO extracts with the kit's max rules and its published cut
resistances, which sign-off's slow corner uses too, and t41's figures are
those after its ECO. Their area is the cell area that sign-off measured.

t42 and t43 are recorded in ``t42_t43_trees.rst``, with their sign-off
runs s11, s12 and s13 (t43 again, with the pending list brought up to
date). Their figures are those after the ECO, on its own
extraction; t43 repeats t42's ECO on t42's routed database with 0.3 ns of
setup in hand.

t44 to t48 are recorded in ``t44_t48_chain_grid.rst``, with the tile's
sign-off runs s14 and s15 and the top's s16 (t46) and s17 (t48). t44 and
t45 changed the grid over the tiles and the chain's routing, and t47 the
tile's chain inputs; none was kept. t44 stopped after its ECO, and t45
and t47 failed in global routing with gcell edges short of tracks. t46
is t43's routed database with the ECO's extra rounds, and t48 adds the
delay cell at ``axi_clk``'s root in the ECO. The figures of t44, t46 and
t48 are those after the ECO, on its own extraction, and their area is the
cell area that sign-off measured where it ran.

t49 is recorded in ``t49_chain_met5.rst``: the returning chain held to
met4 and met5 with met5's full capacity, not kept; the record also holds
the whole ``make signoff`` on commit 364464a, which repeated s15 and s17.

t50 to t53 are recorded in ``t50_t53_closure.rst``: a repeater halfway
along the returning chain, buffers at the SRAM data outputs, long nets
held off met1, and a tile with buffered chain pins and budget windows in
its views; none is kept. t50's and t52's figures are those of their global
routes, since t50 was stopped in detailed routing and t52 ended with
unrouted nets, and t53 stopped in global routing. t51's are after its ECO.

s18 is the release run: ``make signoff`` on a fresh clone of commit
ac0849d, which built t48's layout again (the same final DEF, the same ECO
figures) and gave ``SIGNOFF PASS ixf_tile`` and ``SIGNOFF OPEN ixf_top``
with s15's and s17's figures. Its excerpts are in ``s18_release.rst``.

t54 to t62 are recorded in ``t54_t62_margin.rst``: the tile with buffered
chain pins, budget windows in the tile's views, buffered SRAM outputs and
t51's column again, each with the top's synthesis held apart from the
tile's views; none is kept. Where a run stopped at global routing its WNS
and hold are those after the tree (t54, t55, t58 to t60); t56's is at
global route, with its first detailed route's violations; t57's are
before its ECO and its first rounds; t61's and t62's after their ECO.

t63 to t74 are recorded in ``t63_t74_spine.rst``: the bus band and the
channels moved, rows under tile 0, and t51's middle column of chain
repeaters again. t73 is kept. Where a run failed global routing its WNS
and hold are those after the tree (t64, t70); t63's, t65's and t67's are
at global route; t71's and t72's are from the last round of their ECO
before they were stopped, and the others' after their ECO. t74 is a
last round on t73's routed database, stopped in detailed routing.

s19 is ``make signoff`` on a fresh clone of commit 2ccb688, which built
t73's layout again; its hold is sign-off's at ff. t75 is a hold round on
s19's routed database, on the ECO's extraction with each corner on its
own rules. Both are recorded in ``s19_signoff.rst``.

t76 and t77 are recorded in ``t76_t77_hold.rst``: t76 is the ECO with its
hold round, on s19's routed database, and its figures are those of the
flow's report with each corner on its own extraction; t77 added delay
cells at the tiles' early inputs in the same round, and its detailed
routing did not close.

s20 is ``make signoff`` on a fresh clone of commit 294cbd6, which built
t76's layout again (the same final DEF); its hold is sign-off's. Its
excerpts are in ``s20_signoff.rst``.

t78 and t79 are recorded in ``t78_t79_reset_mend.rst``: t78 is the whole
flow on the RTL with the reset mends (commit 8cb6b7b), t79 its ECO again
with the hold round's cells at the drivers of tile pins. Their figures
are those of the flow's report after the ECO.

s21 is ``make signoff`` on a fresh clone of commit 780e68e, which built
t79's layout again (the same final DEF); its hold is sign-off's. Its
excerpts are in ``s21_signoff.rst``.

t80 to t89 are recorded in ``t80_t89_clocked_reset.rst``: t80 is the
first form of the clocked reset (commit 7f19b23), t81 the second
(c9ea670), t82 t79's RTL built again for reference, t83 to t87 attempts
at more buffering on t81's netlist, and t88 and t89 the RTL with the
slave's handshake fix (d0a31a1), t89 with the first global route allowed
to go on (3fab195). GRT (failed) and GRT (stopped) mark runs that ended
at the global route.

s22 is ``make signoff`` on the project's build folder at commit 3fab195,
which built t89's layout again from the global route on (the same final
DEF); its hold is sign-off's. Its excerpts are in ``s22_signoff.rst``.

s23 is ``make signoff`` on a fresh clone of commit d2d274c from an empty
build folder, which built s22's final DEFs again; its excerpts are in
``s23_signoff.rst``.

t90 to t97 are recorded in ``t90_t97_spine_repair.rst``: a design repair
on the global routes, the layout tool's crosstalk cures turned off, its
margins, the ECO's margins, tile views raised to the early budgets for the
layout, and a taller west bus channel. t95 is kept. Their overflow is that
of the first global route, their WNS and hold those of the flow's report
after the ECO, and DRT (stopped) and DRT (failed) mark runs whose
detailed routing did not close, with the violations when they ended.

s24 is ``make signoff``'s steps on the project's build folder at commit
6428429, with the top's sign-off recording its figures, which built t95's
layout again from the floorplan on (the same final DEF); its hold is
sign-off's. Its excerpts are in ``s24_signoff.rst``.

s25 is ``make signoff`` on the same build folder at commit 8a8f4c2, with
s24's figures recorded: no layout stage was redone, every figure equals
s24's and the record check passes (``s25_signoff.rst``).

t98 to t100 are recorded in ``t98_t100_antennas.rst``: the tile's abstract
for the top measured on the tile's GDS layer by layer, antenna rounds in
the ECO, and an antenna repair with a margin at the end of the global
route hook (t98 and t99 only). t100 is kept. Their overflow is that of the
first global route, their WNS and hold those of the flow's report after
the ECO; the tile's layout was not redone.

s26 is ``make signoff``'s steps on the project's build folder at commit
cf2ee16, with the top's sign-off recording its figures, on t100's layout
(no layout stage redone); s27 is the top's sign-off and the own checks
again with the pending list brought up to date. Their WNS is that of the
flow's report after the ECO (sign-off read +0.437 ns), and their hold is
sign-off's. Both are in ``s26_s27_signoff.rst``.

t101 to t109 are recorded in ``t101_t109_antenna_margin.rst``: the
antenna check on the GDS counting a net's side area by the hierarchy's
groups, and the antenna repair against the limits less a margin. t101 to
t105 redo the tile's route stage, whose own report gives their WNS and
hold; t105 then built the top again from its floorplan, and t106 to t109
redo the top's ECO on t105's routed database. Their overflow is that of
the top's first global route in t105, the DRC column the router's
violations at the end of the failed hold rounds, and t109's WNS and hold
those of the flow's report after the ECO. t105's tile and t109's top are
kept.

s28 is ``make signoff SIGNOFF_TOP_ARGS=--record`` on the project's build
folder at commit a998d41, on t105's tile and t109's top (no layout stage
redone), with the top's sign-off recording its figures. Its WNS and hold
are sign-off's. It is in ``s28_signoff.rst``.

t110 is recorded in ``t110_bus_band_buffers.rst``: the bus band's lowest
27.2 um become rows for the repair's buffers, so that the spine's top
rows keep sites for the antenna repair and the ECO. Its WNS and hold are
those of the flow's report after the ECO, and its overflow that of its
first global route. It was built in a checkout of its own and is kept.

s29 is ``make signoff SIGNOFF_TOP_ARGS=--record`` on the project's build
folder at commit 6586533, on t105's tile and t110's top, which it built
again from the floorplan to the same final DEF, with the top's sign-off
recording its figures. Its WNS and hold are sign-off's. It is in
``s29_signoff.rst``.

