s02: whole sign-off of the tile
===============================

The routed tile of r16 went through the whole sign-off (``signoff run
signoff/ixf_tile.toml``, 6 cores, 18 minutes), with the bench run where it
stands in the top (instance ``dut.u_tile0``). Every check passed but the
record, which needs a committed row of figures first::

  PASS  lock, design, size, structure, placement, crossings, antenna,
        grid, rtl, electrical, parasitics, slack, corners, routing,
        coverage, drc, exceptions, constrained, clocks, equiv, sdc, lvs,
        bench, gatesim, power, ir, mutants
  ERROR record       runs/signoff.csv has no row for ixf_tile: run once
                     with --record, and commit it
  SIGNOFF FAIL ixf_tile (not signed off): 27 passed; failed: record

Main figures of s02:

=================================== ===================
Figure                              Value
=================================== ===================
setup slack (worst mode and corner) +0.126 ns
hold slack (worst mode and corner)  +0.016 ns
clock latency, skew (slow corner)   2.17 ns, 0.141 ns
port skew                           0.090 ns
clock slew at registers (typical)   109 ps
synthesized cells                   19,218
cell area, utilization              239,310 um2, 78.7%
power (workload, typical)           15.9 mW
static drop                         0.01% (fed at every met4 strap pin)
lines, branches covered             100%, 100%
mutants caught, all / control       100%, 80%
=================================== ===================

s01 (on r13) failed the structure check on the unread ``test_mode``, now
listed under ``[[allow]]``, and could not measure power and drop because
the bench did not pass yet.

The drop figure is the tile fed over all its met4 supply pins, as the
sign-off command does for a block. In the top the tile is fed through the
top's met5 grid, and the drop of both levels adds up; that figure belongs
to the top's own drop analysis, which has not run yet.
