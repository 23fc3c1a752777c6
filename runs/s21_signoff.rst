s21: make signoff on commit 780e68e
===================================

``make signoff`` ran on a fresh clone of commit 780e68e from an empty
build folder, in 58 minutes: both levels from synthesis to GDS, the whole
sign-off of each, and every own check that reads their results. The
commit holds the RTL with the three reset mends (8cb6b7b), the testbench
and model that check them, the ECO's hold round with its cells at the
drivers of tile pins (1a94ed5), and the figures recorded from t79. Both
final DEFs are byte for byte t79's, and the tile's is s20's.

Tile::

  SIGNOFF PASS ixf_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
  figures: ... synth_cells=19218 cell_area_um2=2.3864e+05 power_mw=22.105 setup_slack_ns=0.17505 hold_slack_ns=0.0155 ...
  coverage: lines 100 %, branches 100 %; mutants: all 30 of 30, control 16 of 20

Top::

  OPEN  electrical   17 of 19 items passed, 315 s
        fail slew/func/ss_100C_1v60: 37 pins over; worst load_slew90326/A 1.045 ns (at most 0.75)
        fail slew/shift/ss_100C_1v60: 37 pins over; the same pins
  PASS  record       19 of 19 items passed
  figures: ... synth_cells=16522 cell_area_um2=3.2397e+05 power_mw=225.18 period_ns=8.978
           setup_slack_ns=0.32093 hold_slack_ns=0.02330 ...
  coverage: lines 100 %, branches 99.561 % (not rtl/ixf_reset_sync.sv:23, the test_mode bypass)
  mutants: all 30 of 30, control 18 of 20
  SIGNOFF OPEN ixf_top (not signed off): 29 passed; open: electrical; not applicable: lock, frozen, rebuilt, faults

``lock`` is not applicable in a clone without the locked limits beside
it. The mutants that survived the benches are 93 and 109 at the top and
90, 91, 92 and 109 at the tile, each proved by ``make check-mutant-proof``
(the top's draw set the loader's mutant 23 aside by rule this time).

Own checks (all passed; the tile budgets pass with their 11 pending rows
open)::

  PASS flat_timing_setup_func_ss: worst slack +0.300 ns
  PASS flat_timing_hold_func_ff: worst slack +0.023 ns
  PASS flat_timing_setup_shift_ss: worst slack +16.609 ns
  PASS flat_timing_hold_shift_ff: worst slack +0.023 ns
  crossing clk to axi_clk setup: worst slack +2.965 ns    (ss)
  crossing axi_clk to clk setup: worst slack +0.724 ns    (ss)
  crossing clk to axi_clk hold: worst slack +0.097 ns     (ff)
  crossing axi_clk to clk hold: worst slack +0.800 ns     (ff)
  tile budgets: 53 of 64 met, 11 open (worst early -0.296 ns at tile 3's config_data[29],
                worst late -0.101 ns at tile 3's operand_a[77])
  PASS ir_sensor_vdd: 0.666% (at most 2%)
  PASS ir_sensor_vss: 0.671% (at most 2%)
  PASS ir_levels_vss: 0.630% (at most 3%), u_tile2: 0.619% in the top and 0.010% in the tile
  PASS ir_levels_vdd: 0.626% (at most 3%), u_tile1: 0.609% in the top and 0.017% in the tile
  worst VDD: 22.83 mV (1.268%) at u_ctx_sram4.u_macro vccd1
  worst VSS: 22.14 mV (1.230%) at u_ctx_sram4.u_macro vssd1
  PASS sensor_timing_setup: worst slack +7.383 ns at done (func ss)
  PASS sensor_timing_hold: worst slack +0.116 ns at start (func ff)
  PASS sensor_ring_cells, sensor_ring_placement_blockage, sensor_ring_wires
  PASS tile_utilization: synthesized cells fill 58.8% of the core (58 +- 3)
  top_utilization: routed, not judged: fill 60.7% of the rows for logic
  SCAN SHIFT PASS at both levels (6 and 32 chains)
  SCAN CAPTURE PASS at both levels, without gate delays and with the routed
  delays at ss and ff (16 patterns each)

``make handoff`` on the same build (about a minute) wrote and read back
every view; the top's timing models lie within 0.012 ns of flat timing at
every port and corner, and none is optimistic by more than 0.001 ns.

Against s20 (the RTL before the mends): setup at the top +0.321 ns
(+0.305), hold +0.023 ns (+0.027), slew pins 37 (27), load pins 0 (0),
tile budgets 53 of 64 (48), flat +0.300 / +0.023 ns (+0.300 / +0.027),
sensor +7.383 / +0.116 ns (+7.635 / +0.066), drop at the sensor 0.666 /
0.671% (0.688 / 0.692%), power 225.2 mW (228.4 mW).

Not run on this build: ``make ci`` and ``signoff run --release``. The
floorplan and scan rule check is not part of ``make signoff``. Its run in
CI's clean run of commit 330124f, on the same placed top, failed one
rule::

  FAIL top_utilization: 22343 cells, 236126 um2, fill 49.5% of 477381 um2 of rows for logic (55 +- 5)
  21 passed, 1 failed

t73's floorplan had left the fill at 50.06%, and the mended RTL's 388
fewer cells take it under the rule. The rule now stands open on the
pending list (the check reads it as the other own checks do), and a
floorplan change that takes at least 5,130 um2 of rows away is the next
step.
