s22: make signoff on commit 3fab195
===================================

``make signoff`` ran on the project's own build folder at commit 3fab195,
a clean checkout of the RTL with the clocked reset, the slave's handshake
fix and the first global route allowed to go on. The tile's layout was
the one that this build had made from the same files earlier in the
session (its stages were not redone), and the top's was built again from
the global route on, since the route's settings had changed, and gave
t89's final DEF. The whole sign-off of each level and every own check
then ran on them.

The first pass of the top's sign-off failed one check, the record:
``excepted_endpoints`` was 198 against the recorded 1,728. The paths that
``rst_n``'s maximum delay covers now end at the synchronizers and at the
few flip-flops that fall at once, where they ended at every flip-flop
that took the reset synchronously before. The top's sign-off was run
again with ``--record`` on the same build (commit d2d274c holds the new
figures), and the own checks then ran on its results.

Tile::

  SIGNOFF PASS ixf_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  figures: synth_cells=19218 cell_area_um2=238635 power_mw=22.105 setup_slack_ns=0.17505 hold_slack_ns=0.01557
  coverage: lines 100 %, branches 100 %; mutants: all 30 of 30, control 16 of 20

Top::

  OPEN  electrical   15 of 19 items passed
        fail slew/func/ss_100C_1v60: 372 pins over; worst ANTENNA_241/DIODE 1.489 ns (at most 0.75)
        fail slew/func/tt_025C_1v80: 9 pins over; worst load_slew70544/A 0.9254 ns (at most 0.75)
        fail slew/shift/ss_100C_1v60 and slew/shift/tt_025C_1v80: the same pins
  figures: synth_cells=16622 cell_area_um2=320524 power_mw=223.98 period_ns=8.978
           setup_slack_ns=0.33985 hold_slack_ns=0.02682 excepted_endpoints=198
  coverage: lines 100 %, branches 99.177 % (not rtl/ixf_reset_sync.sv:33 and :46, the test_mode bypasses)
  mutants: 29 of 30, control 19 of 20
  SIGNOFF OPEN ixf_top (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, faults, record

The mutants that survived the benches are 24 and 109 at the top and 90,
91, 92 and 109 at the tile. Each is one that ``make check-mutant-proof``
proves (the loader's configuration word reset bit 2, tile 2's issue valid
stuck at 1, and the tile's four). That check passed on commit c9ea670,
whose loader, issue unit, schedule and tile the later commits leave as
they are.

Own checks (all passed; the tile budgets pass with their 12 pending rows
open)::

  PASS flat_timing_setup_func_ss: worst slack +0.283 ns
  PASS flat_timing_hold_func_ff: worst slack +0.027 ns
  PASS flat_timing_setup_shift_ss: worst slack +15.896 ns
  PASS flat_timing_hold_shift_ff: worst slack +0.027 ns
  crossing clk to axi_clk setup: worst slack +2.087 ns    (ss)
  crossing axi_clk to clk setup: worst slack +1.229 ns    (ss)
  crossing clk to axi_clk hold: worst slack +0.099 ns     (ff)
  crossing axi_clk to clk hold: worst slack +0.818 ns     (ff)
  tile budgets: 52 of 64 met, 12 open (worst early -0.221 ns at tile 1's config_data[18],
                worst late -0.014 ns at tile 3's result[78])
  PASS ir_sensor_vdd: 0.667% (at most 2%)
  PASS ir_sensor_vss: 0.672% (at most 2%)
  PASS ir_levels_vss: 0.630% (at most 3%), u_tile2: 0.620% in the top and 0.010% in the tile
  PASS ir_levels_vdd: 0.626% (at most 3%), u_tile1: 0.609% in the top and 0.017% in the tile
  worst VDD: 22.89 mV (1.272%) at u_ctx_sram4.u_macro vccd1
  worst VSS: 22.19 mV (1.233%) at u_ctx_sram4.u_macro vssd1
  PASS sensor_timing_setup: worst slack +7.432 ns at done (func ss)
  PASS sensor_timing_hold: worst slack +0.174 ns at select (func ff)
  PASS sensor_ring_cells, sensor_ring_placement_blockage, sensor_ring_wires
  PASS tile_utilization: synthesized cells fill 58.8% of the core (58 +- 3)
  top_utilization: routed, not judged: fill 60.3% of the rows for logic
  SCAN SHIFT PASS at both levels (6 and 32 chains)
  SCAN CAPTURE PASS at both levels, without gate delays and with the routed
  delays at ss and ff

The first run of the tile budgets failed on the pending list, as it must
after a new layout: three of tile 1's early figures were missed and not
listed, and two of tile 2's rows now passed. The list follows s22 in
commit d2d274c. The floorplan and scan rule check, which is not part of
``make signoff``, passes on t89's placement with the utilization open at
49.4% (22 passed, 0 failed).

``make handoff`` on the same build wrote and read back every view; the
top's timing models lie within 0.012 ns of flat timing at every port and
corner, and none is optimistic by more than 0.002 ns.

Against s21 (the RTL before the clocked reset): setup at the top
+0.340 ns (+0.321), hold +0.027 ns (+0.023), slew pins 372 at ss and 9
at tt (37 and 0), load pins 0 (0), tile budgets 52 of 64 (53), flat
+0.283 / +0.027 ns (+0.300 / +0.023), sensor +7.432 / +0.174 ns
(+7.383 / +0.116), drop at the sensor 0.667 / 0.672% (0.666 / 0.671%),
power 224.0 mW (225.2 mW).

Not run on this build: ``make ci`` and ``signoff run --release``. Run
s23 is ``make signoff`` on a fresh clone of commit d2d274c from an empty
build folder.
