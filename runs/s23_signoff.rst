s23: make signoff on a fresh clone of commit d2d274c
====================================================

``make signoff`` ran on a fresh clone of commit d2d274c from an empty
build folder, in 52 minutes: both levels from synthesis to GDS, the whole
sign-off of each, and every own check that reads their results. The
commit holds the RTL with the clocked reset and the slave's handshake
fix, the flow of t89, the figures recorded from s22 and the pending list
that follows s22. Both final DEFs are s22's (the top's is t89's), so
every figure of s22 came out again.

::

  SIGNOFF PASS ixf_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
  OPEN  electrical   15 of 19 items passed
  PASS  record       19 of 19 items passed
  figures: ... setup_slack_ns=0.33985 hold_slack_ns=0.026815 ...
  SIGNOFF OPEN ixf_top (not signed off): 29 passed; open: electrical; not applicable: lock, frozen, rebuilt, faults

The own checks passed, the tile budgets with their 12 pending rows open
(the same figures as s22), flat timing at +0.283 ns setup (ss) and
+0.027 ns hold (ff), the sensor's pins at +7.432 / +0.174 ns, the drop at
its supply pins 0.667 / 0.672%, and the scan shift and capture
simulations at both levels. ``lock`` is not applicable in a clone
without the locked limits beside it; in the project's checkout ``signoff
run`` gave ``PASS lock`` (s22).
