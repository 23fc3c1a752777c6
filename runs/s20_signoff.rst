s20: make signoff on commit 294cbd6
===================================

``make signoff`` ran on a fresh clone of commit 294cbd6 from an empty
build folder, in 94 minutes: both levels from synthesis to GDS, the whole
sign-off of each, and every own check that reads their results. The
top's final DEF is byte for byte t76's, and its ECO gave the same figures
(hold round: 27 delay cells, 56 nets routed again, hold +0.031 ns, setup
+0.306 ns on the ECO's extraction, no router violation).

Tile::

  SIGNOFF PASS ixf_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
  figures: ... cell_area_um2=2.3864e+05 ... setup_slack_ns=0.17505 hold_slack_ns=0.015574 ...

Top::

  OPEN  electrical   17 of 19 items passed, 716 s
        fail slew/func/ss_100C_1v60: 27 pins over; worst load_slew79517/A 0.8816 ns (at most 0.75)
        fail slew/shift/ss_100C_1v60: 27 pins over; the same pins
  figures: ... cell_area_um2=3.3171e+05 ... power_mw=228.38 period_ns=8.978
           setup_slack_ns=0.30483 hold_slack_ns=0.027 ...
  SIGNOFF OPEN ixf_top (not signed off): 29 passed; open: electrical; not applicable: lock, frozen, rebuilt, faults

``lock`` is not applicable in a clone without the locked limits beside
it; ``record`` passed against the figures that ``signoff run --record``
wrote from t76's identical layout (commit 294cbd6).

Own checks (all passed; the tile budgets pass with their 16 pending rows
open)::

  PASS flat_timing_setup_func_ss: worst slack +0.300 ns
  PASS flat_timing_hold_func_ff: worst slack +0.027 ns
  PASS flat_timing_setup_shift_ss: worst slack +16.933 ns
  PASS flat_timing_hold_shift_ff: worst slack +0.027 ns
  tile budgets: 48 of 64 met, 16 open (worst early -0.278 ns at tile 3's config_data[8],
                worst late -0.052 ns at tile 3's result[125])
  PASS ir_sensor_vdd: 0.688% (at most 2%)
  PASS ir_sensor_vss: 0.692% (at most 2%)
  PASS ir_levels_vss: 0.633% (at most 3%), u_tile2: 0.623% in the top and 0.010% in the tile
  worst VDD: 23.03 mV (1.279%) at u_ctx_sram4.u_macro vccd1
  worst VSS: 22.35 mV (1.242%) at u_ctx_sram4.u_macro vssd1
  PASS sensor_timing_setup: worst slack +7.635 ns at done (func ss)
  PASS sensor_timing_hold: worst slack +0.066 ns at select (func ff)
  PASS sensor_ring_cells, sensor_ring_placement_blockage, sensor_ring_wires
  PASS tile_utilization: synthesized cells fill 58.8% of the core (58 +- 3)
  top_utilization: routed, not judged: fill 62.0% of the rows for logic
  SCAN SHIFT PASS at both levels (6 and 32 chains)
  SCAN CAPTURE PASS at both levels, without gate delays and with the routed
  delays at ss and ff (16 patterns each)

Against the release (s18): setup at the top +0.305 ns (s18 +0.359), hold
+0.027 ns (+0.026), slew pins 27 (203), load pins 0 (1), tile budgets 48
of 64 (53), flat +0.300 / +0.027 ns (+0.311 / +0.026), sensor hold
+0.066 ns (+0.131; the sensor's select pin at ff, whose far end is the
AXI side's select register), drop at the sensor 0.688 / 0.692% (0.695 /
0.698%). ``make handoff`` was not run on this build.

The layout picture ``doc/images/ixf_top_routed.png`` is of this final
DEF.
