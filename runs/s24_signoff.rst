s24: make signoff's steps on commit 6428429
===========================================

The steps of ``make signoff`` ran on the project's own build folder at
commit 6428429, with the top's sign-off given ``--record``, since a new
layout moves its recorded figures (cell area, wire length, power):

- ``make tile-final tile-views``, then the tile's sign-off
  (``signoff run signoff/ixf_tile.toml -j 4``) beside ``make top-final``;
- ``signoff run signoff/ixf_top.toml -j 8 --record``;
- the own checks, three at a time (``check-flat-timing``,
  ``check-tile-budgets``, ``check-ir-drop``, ``scan-shift-*``,
  ``scan-capture-*``, ``check-sensor-timing``, ``check-keepout-final``,
  ``check-utilization-final``).

The tile's layout was the one that this build folder held (its stages
were not redone). The top's was built again from the floorplan on, since
the tile's views for the layout, the floorplan hook and the repair on the
global routes had changed, and its final DEF is t95's byte for byte. The
whole run took 54 minutes (27 to the top's GDS beside the tile's
sign-off, 15 for the top's sign-off and 12 for the own checks).

Tile::

  SIGNOFF PASS ixf_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  figures: synth_cells=19218 cell_area_um2=238640 power_mw=22.105 setup_slack_ns=0.17505 hold_slack_ns=0.015574

Top::

  OPEN  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 25 pins over; worst ANTENNA_436/DIODE 0.8017 ns (at most 0.75),
             load_slew69520/A 0.8016 ns (at most 0.75)
        fail slew/shift/ss_100C_1v60: the same pins
  PASS  slack        45 of 45 items passed
  figures: synth_cells=16622 cell_area_um2=323270 wire_length_um=4.5101e+06 power_mw=222.71
           period_ns=8.978 setup_slack_ns=0.36328 hold_slack_ns=0.02488 excepted_endpoints=202
  coverage: lines 100 %, branches 99.177 % (not rtl/ixf_reset_sync.sv:33 and :46, the test_mode bypasses)
  mutants: 29 of 30, control 19 of 20
  SIGNOFF OPEN ixf_top (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, faults, record

No pin is over the slew limit at tt or ff, and none over the load limit.
The record check is not applicable in a run that records; the figures
that moved are in ``signoff.csv`` (cell area 320,524 to 323,274 um2, wire
length 4.568 to 4.510 m, power 223.98 to 222.71 mW, setup +0.340 to
+0.363 ns, hold +0.027 to +0.025 ns, excepted endpoints 198 to 202).

Own checks (all passed; the tile budgets pass with their 4 pending rows
open)::

  PASS flat_timing_setup_func_ss: worst slack +0.300 ns
  PASS flat_timing_hold_func_ff: worst slack +0.025 ns
  PASS flat_timing_setup_shift_ss: worst slack +16.438 ns
  PASS flat_timing_hold_shift_ff: worst slack +0.025 ns
  crossing clk to axi_clk setup: worst slack +3.005 ns    (ss)
  crossing axi_clk to clk setup: worst slack +1.894 ns    (ss)
  crossing clk to axi_clk hold: worst slack +0.111 ns     (ff)
  crossing axi_clk to clk hold: worst slack +0.680 ns     (ff)
  tile budgets: 60 of 64 met, 4 open (early: chain_in at tiles 1, 2 and 3,
                worst -0.140 ns at tile 2; late: tile 2's result[116] -0.123 ns)
  PASS ir_sensor_vdd: 0.659% (at most 2%)
  PASS ir_sensor_vss: 0.665% (at most 2%)
  PASS ir_levels_vss: 0.629% (at most 3%), u_tile2: 0.619% in the top and 0.010% in the tile
  PASS ir_levels_vdd: 0.626% (at most 3%), u_tile1: 0.609% in the top and 0.017% in the tile
  worst VDD: 22.88 mV (1.271%) at u_ctx_sram4.u_macro vccd1
  worst VSS: 22.16 mV (1.231%) at u_ctx_sram4.u_macro vssd1
  PASS sensor_timing_setup: worst slack +7.026 ns at done (func ss)
  PASS sensor_timing_hold: worst slack +0.094 ns at select (func ff)
  PASS sensor_ring_cells, sensor_ring_placement_blockage, sensor_ring_wires
  PASS tile_utilization: synthesized cells fill 58.8% of the core (58 +- 3)
  top_utilization: routed, not judged: fill 60.7% of the rows for logic
  SCAN SHIFT PASS at both levels (6 and 32 chains)
  SCAN CAPTURE PASS at both levels, without gate delays and with the routed
  delays at ss and ff

After it, the floorplan and scan rule check (``make check-floorplan``)
passed on t95's placement with the utilization open at 49.0% (22 passed,
0 failed, and its bad cases caught), and ``make handoff`` wrote and read
back every hand-off view, its timing models within 0.012 ns of flat
timing at every port and corner.

Against s22
-----------

=================================== ================ ================
Figure                              s22 (t89)        s24 (t95)
=================================== ================ ================
pins over the slew limit, ss        372              25
pins over the slew limit, tt        9                0
pins over the load limit            0                0
setup, hold at sign-off (ns)        +0.340, +0.027   +0.363, +0.025
flat setup ss, hold ff (ns)         +0.283, +0.027   +0.300, +0.025
tile budgets met                    52 of 64         60 of 64
placed top's rows for logic         49.4%            49.0%
sensor pins, setup / hold (ns)      +7.432 / +0.174  +7.026 / +0.094
drop at the sensor, VDD / VSS       0.667% / 0.672%  0.659% / 0.665%
=================================== ================ ================
