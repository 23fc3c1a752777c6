s28: make signoff on t105's tile and t109's top
===============================================

``make signoff SIGNOFF_TOP_ARGS=--record`` ran on the project's build
folder at commit a998d41, with both layouts current (the tile of t105,
the top of t109; no layout stage redone), so that the top's sign-off
recorded its figures for the new layout. It took 54 minutes and stopped
in the own checks at flat timing, whose setup miss no pending row listed
then. The own checks then ran again with ``make -k``, and
``make check-floorplan`` after them.

Tile::

  SIGNOFF PASS ixf_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  figures: synth_cells=19218 cell_area_um2=2.3886e+05 wire_length_um=1.0683e+06 power_mw=22.112
           setup_slack_ns=0.17862 hold_slack_ns=0.015455

Top::

  OPEN  antenna      0 of 1 items passed
        fail nets: 65 nets break an antenna rule: _00852_ on met4 at _23128_/A1 (ratio 434.65,
             at most 400.00), clknet_10_8__f_clk on via4 at clkbuf_leaf_107_clk/A (ratio 6.01,
             at most 6.00), net67005 on met3 at _22983_/B (ratio 739.87, at most 400.00) and 62 more
  OPEN  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 179 pins over; worst u_ctx_loader.class_high[0][45]$_DFF_P_/D
             0.9721 ns (at most 0.75), _19834_/A2 0.972 ns (at most 0.75)
        fail slew/shift/ss_100C_1v60: the same pins
  PASS  slack        45 of 45 items passed
  figures: cell_area_um2=3.2701e+05 wire_length_um=4.5236e+06 power_mw=223.93 setup_slack_ns=0.069995
           hold_slack_ns=0.072288
  SIGNOFF OPEN ixf_top (not signed off): 28 passed; open: antenna, electrical;
               not applicable: frozen, rebuilt, faults, record

Of the antenna item's 65 nets, 59 are at tile pins on layers below the
one on which the pin's gate joins inside the tile, which the command
counts on every layer, and 6 are at the top's own gates: the six that the
layout tool's repair left over the limits in t109's ECO. The project's
check on the GDS finds those six and two more at the top, and none in
the tiles::

  PASS antenna_gds: no violation on li1, met1, met2, met3, met4, met5     (tile)
  FAIL antenna_gds: 8 violations (met4 5, met3 2, via4 1)                 (top)
  OPEN antenna_top: listed in signoff/pending

Own checks (the other figures are in the README's targets table)::

  FAIL flat_timing_setup_func_ss: worst slack -0.082 ns, TNS -0.082 ns, 1 violating endpoints
  PASS flat_timing_hold_func_ff: worst slack +0.072 ns
  FAIL tile_budgets_u_tile0_operand_max: margin -0.164 ns at operand_b[9]
  FAIL tile_budgets_u_tile0_result_max: margin -0.228 ns at result[93]
  FAIL tile_budgets_u_tile3_result_max: margin +0.033 ns at result[74] now passes, so its pending row must go
  PASS sensor_timing_setup: worst slack +7.398 ns at done (func ss)
  PASS sensor_timing_hold: worst slack +0.105 ns at select (func ff)
  PASS ir_sensor_vdd: 0.663%        PASS ir_sensor_vss: 0.669%

The flat setup miss is the recovery check of
``u_tile0/u_config.g_word[9].word_q[47]`` from the top's clocked reset,
through the spine's buffers and the tile's own reset tree. The pending
list was brought up to date after s28: the slew row (179 pins), the
antenna row (65 nets, 59 of them the command's fault), new rows for the
flat setup miss and tile 0's operand and result budgets, and tile 3's
result row removed.

Before and after
----------------

======================================= ==================== ====================
Figure                                  s27 (t100)           s28 (t105, t109)
======================================= ==================== ====================
tile sign-off                           PASS, +0.175 / +0.016 PASS, +0.179 / +0.015
top sign-off setup / hold               +0.437 / +0.034 ns   +0.070 / +0.072 ns
antenna violations on the GDS, counted  tile 27, top 123     tile 0, top 8
by the hierarchy's groups
sign-off's antenna item                 80 nets, all at tile 65 nets, 59 at tile
                                        pins                 pins, 6 at own gates
top pins over the slew limit at ss      34                   179
flat setup ss / hold ff                 +0.300 / +0.034 ns   -0.082 / +0.072 ns
tile budgets met                        60 of 64             59 of 64
======================================= ==================== ====================

``make handoff`` then ran on the same build in a minute: every view was
read back, and the timing models were within 0.009 ns of flat timing at
every port and corner (``model_vs_flat.rpt``: largest +0.009 ns at
``core_store_data[98]`` at ss). Not run on this layout: ``make signoff``
on a fresh clone.
