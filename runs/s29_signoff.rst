s29: make signoff on t105's tile and t110's top
===============================================

``make signoff SIGNOFF_TOP_ARGS=--record`` ran on the project's build
folder at commit 6586533, which holds t110's floorplan. The tile's stages
were current (t105); the top was built again from its floorplan, to the
same final DEF as t110's own build. The top's sign-off recorded its
figures. It took 51 minutes and stopped in the own checks at flat timing,
whose setup now passes while its pending row still stood. The own checks
that had not run then ran with ``make -k``, then ``make
check-floorplan`` and ``make handoff``. The two commits made during the
run (baa6afd, 9f37483) change only the mutant proof, which sign-off does
not read.

Tile::

  SIGNOFF PASS ixf_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  figures: synth_cells=19218 cell_area_um2=2.3886e+05 wire_length_um=1.0683e+06 power_mw=22.112
           setup_slack_ns=0.17862 hold_slack_ns=0.015455

Top::

  OPEN  antenna      0 of 1 items passed
        fail nets: 54 nets break an antenna rule: net59393 on met2 at u_tile2/config_word[1]
             (ratio 480.36, at most 400.00), net59860 on met3 at u_tile1/scan_in[4] (ratio 669.86,
             at most 400.00), net59862 on met3 at u_tile1/scan_in[5] (ratio 783.06, at most 400.00)
             and 51 more
  OPEN  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 4 pins over; worst load_slew71740/A 0.82 ns (at most 0.75),
             _26600_/X 0.82 ns (at most 0.75)
        fail slew/shift/ss_100C_1v60: the same pins
  PASS  slack        45 of 45 items passed
  figures: cell_area_um2=3.1888e+05 wire_length_um=4.2727e+06 power_mw=221.32 setup_slack_ns=0.38187
           hold_slack_ns=0.075349
  SIGNOFF OPEN ixf_top (not signed off): 28 passed; open: antenna, electrical;
               not applicable: frozen, rebuilt, faults, record

All 54 nets of the antenna item are at tile pins, on layers below the one
on which the pin's gate joins inside the tile, which the command counts
on every layer. The project's check on the GDS finds no violation on
either level::

  PASS antenna_gds: no violation on li1, met1, met2, met3, met4, met5     (tile)
  PASS antenna_gds: no violation on li1, met1, met2, met3, met4, met5     (top)

Own checks (the other figures are in the README's targets table)::

  PASS flat_timing_setup_func_ss: worst slack +0.286 ns      (FAIL in the run: its row still stood)
  PASS flat_timing_hold_func_ss: worst slack +0.400 ns
  PASS flat_timing_hold_func_ff: worst slack +0.075 ns
  OPEN tile_budgets_u_tile0_operand_max: margin -0.063 ns at operand_a[30]
  OPEN tile_budgets_u_tile1_chain_in_min: margin -0.132 ns at chain_in[130]
  OPEN tile_budgets_u_tile2_chain_in_min: margin -0.022 ns at chain_in[130]
  FAIL tile_budgets_u_tile3_operand_max: margin -0.096 ns at operand_a[16], not listed in the pending list
  FAIL tile_budgets_u_tile0_result_max: margin +0.083 ns at result[9] now passes, so its pending row must go
  FAIL tile_budgets_u_tile2_result_max: margin +0.236 ns at result[96] now passes, so its pending row must go
  PASS sensor_timing_setup: worst slack +6.619 ns at done (func ss)
  PASS sensor_timing_hold: worst slack +0.098 ns at enable (func ff)
  PASS ir_sensor_vdd: 0.653%        PASS ir_sensor_vss: 0.660%
  SCAN SHIFT PASS (tile, top)       SCAN CAPTURE PASS (tile and top, at ss and ff)
  OPEN top_utilization: 20089 cells, 216953 um2, fill 45.1% of 480983 um2 of rows for logic (55 +- 5)

The pending list was brought up to date after s29 (commit ed9a19f): the
rows of flat setup and of tile 0's and tile 2's results went, tile 3's
operands got a row, and the other tile budget rows and the utilization
row took s29's figures. ``make check-tile-budgets``, ``check-top-flow``
and ``check-tile-flow`` then exit 0 on the same build.

Before and after
----------------

======================================= ===================== =====================
Figure                                  s28 (t105, t109)      s29 (t105, t110)
======================================= ===================== =====================
tile sign-off                           PASS, +0.179 / +0.015 PASS, +0.179 / +0.015
top sign-off setup / hold               +0.070 / +0.072 ns    +0.382 / +0.075 ns
antenna violations on the GDS, counted  tile 0, top 8         tile 0, top 0
by the hierarchy's groups
sign-off's antenna item                 65 nets, 59 at tile   54 nets, all at tile
                                        pins, 6 at own gates  pins
top pins over the slew limit at ss      179                   4
flat setup ss / hold ff                 -0.082 / +0.072 ns    +0.286 / +0.075 ns
tile budgets met                        59 of 64              60 of 64
sensor pins, setup / hold               +7.398 / +0.105 ns    +6.619 / +0.098 ns
placed top's rows for logic             49.1%                 45.1%
======================================= ===================== =====================

``make handoff`` then ran on the same build in under a minute: every view
was read back, and the timing models were within 0.008 ns of flat timing
at every port and corner (``model_vs_flat.rpt``: largest +0.008 ns at
``core_store_data[48]`` at ss). Not run on this layout: ``make signoff``
on a fresh clone.
