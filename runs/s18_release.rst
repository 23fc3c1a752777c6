s18: make signoff on the release commit
=======================================

Release 1.0 is commit ac0849d. ``make signoff`` ran on a fresh clone of
it in an empty build folder, from 21:05 to 22:50 on this machine: both
levels from synthesis to GDS, the tile's whole sign-off beside the top's
flow, the top's whole sign-off, and the own checks three at a time. The
flow is t48's, and the run built t48's layout again: the same final DEF,
the ECO's figures to the last digit (setup +0.297 ns and hold +0.041 ns on
its own extraction), and the same figures at sign-off as s15 and s17.

Sign-off
--------

::

  SIGNOFF PASS ixf_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
  figures: ... synth_cells=19218 die_area_um2=3.2178e+05 ... setup_slack_ns=0.12626 hold_slack_ns=0.015999

  OPEN  electrical   11 of 19 items passed
  fail slew/func/ss_100C_1v60: 203 pins over; worst chain_west907/A 2.404 ns (at most 0.75)
  fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_ctx_sram5.u_macro/dout0[16] 27.64 fF (at most 27.56)
  fail slew/func/tt_025C_1v80: 63 pins over; worst chain_west907/A 1.746 ns
  fail slew/func/ff_n40C_1v95: 44 pins over; worst chain_west907/A 1.188 ns
  PASS  mutants      2 of 2 items passed
  note: survivor 23 (all): rtl/ixf_ctx_loader.sv:133: bit 2 of a constant inverted in 'if (!rst_n) begin'
  note: survivor 106 (control): rtl/ixf_tile.sv:115: u_tile2.issue_valid_q stuck at 1 in 'chained ? chain_valid_q : issue_valid_q'
  figures: ... synth_cells=16923 die_area_um2=4.998e+06 ... power_mw=225.37 setup_slack_ns=0.35939 hold_slack_ns=0.026486
  SIGNOFF OPEN ixf_top (not signed off): 29 passed; open: electrical; not applicable: lock, frozen, rebuilt, faults

The lock check is not applicable in a clone outside the project's home,
because the locked limits are compared where the project keeps them; the
same limits files gave ``LOCK PASS`` (``signoff lock``) in the project's
own checkout.

Own checks
----------

::

  PASS flat_timing_setup_func_ss: worst slack +0.311 ns, TNS 0.000 ns, 0 violating endpoints
  PASS flat_timing_hold_func_ff: worst slack +0.026 ns, TNS 0.000 ns, 0 violating endpoints
  PASS flat_timing_setup_shift_ss: worst slack +16.669 ns
  PASS flat_timing_hold_shift_ff: worst slack +0.026 ns
  tile budgets: 53 PASS, 11 OPEN (the pending rows)
  PASS ir_sensor_vdd: 0.695% (at most 2%), 12.51 mV at u_sensor VDD
  PASS ir_sensor_vss: 0.698% (at most 2%), 12.57 mV at u_sensor VSS
  PASS ir_levels_vss: 0.619% (at most 3%), u_tile2: 0.611% in the top and 0.008% in the tile
  PASS sensor_timing_setup: worst slack +7.366 ns at done (func ss)
  PASS sensor_timing_hold: worst slack +0.131 ns at enable (func ff)
  SCAN SHIFT PASS: 6 chains (tile), 32 chains (top)
  SCAN CAPTURE PASS: 16 patterns, 6 chains, 57248 bits compared (tile, zero delay, ss and ff delays)
  SCAN CAPTURE PASS: 16 patterns, 32 chains, 279952 bits compared (top, zero delay, ss and ff delays)
  PASS sensor_ring_cells, sensor_ring_placement_blockage, sensor_ring_wires (final layout)
  PASS tile_utilization: synthesized cells fill 57.7% of the core (58 +- 3)

Release bars
------------

``signoff run --release`` on the same build, each level in a run of its
own with ``--out`` outside the build folder:

::

  SIGNOFF PASS ixf_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
  FAIL  electrical   11 of 19 items passed
  SIGNOFF FAIL ixf_top (not signed off): 29 passed; failed: electrical; not applicable: lock, frozen, rebuilt, faults

The release bars allow no open item, so the top's electrical class,
open in the ordinary run, fails there. Both runs overlapped with CI on
commit 3491955 (the same flow), which passed all 36 steps.

Not run: CI on the release commit itself, and the top's layout changes of
t50 to t53, which are not in the release.
