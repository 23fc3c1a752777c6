r04: global-route layer adjustments
===================================

In r03 the global router reduced met1 to met4 by 0.60, 0.45, 0.20 and 0.15
of their tracks. At 80% utilization that left 6,741 gcell edges over the
adjusted capacity::

  [INFO GRT-9010] 6741 gcell edges exceed the adjusted capacity by 10475 tracks; all have free tracks.

The detailed router still finished clean in 18 seconds, so the reserve
bought nothing. We halved the adjustments to 0.30, 0.20, 0.10 and 0.05,
which keeps met1 and met2 freer than the upper layers for pin access. Only
the routing stage was redone, from the clock-tree database.

=================== ============= ========
Figure              r03           r04
=================== ============= ========
overflow (tracks)   10,475        25
router violations   0             0
detailed route (s)  18.4          17.1
routed WNS          +0.034        +0.017
hold                0.131         0.115
=================== ============= ========

Both columns estimate slack from the global routes. From this run on, the
report extracts the routed tile, which read -0.070 ns (TNS -0.323 ns) and
0.132 ns of hold on the r04 database. r06 takes up the setup miss.
