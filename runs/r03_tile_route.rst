r03: tile through detailed routing with the flow constraints
============================================================

The tile ran from synthesis to detailed routing with the flow constraints.
The outline came from the synthesized area (146,218 um2) at 58%
utilization and a width of 537.74 um, which gave 537.74 by 489.60 um. Scan
flops were swapped after the floorplan, and six chains of 464 and 465
flops were stitched after global placement. The whole flow took 1 minute
46 seconds on four threads.

============== ========= ======== ========= ================
Stage          Time (s)  WNS      Hold      Utilization
============== ========= ======== ========= ================
floorplan      10        --       --        58% (66% with scan and taps)
placement      26        +0.192   --        74%
clock tree     20        +0.036   0.150     77%
routing        43        +0.034   0.131     80%
============== ========= ======== ========= ================

The routed slack is estimated from the global routes. The router ended
clean::

  [INFO DRT-0199]   Number of violations = 0.

Two things were learned here. First, the clock-tree report of r02 had
shown -0.41 ns (and -1.3 ns of hold with the flow constraints). Our report
script read the constraints without declaring the tree built, so the port
budgets counted from the clock's source while the registers saw 1.9 ns of
tree latency. The report now sets the tree as built before it reads the
constraints, as the flow's own repair after the tree does, and then reads
+0.036 ns and 0.150 ns.

Second, utilization rose from 58% to 80%: the scan flops and taps add 8
points, repair at placement 8 more (mostly buffers for the 0.75 ns slew
limit and the port buffers), and the tree, hold buffers and routing repair
6. The tile still routed without a violation on met1 to met4.

Global routing reported 10,475 tracks over the adjusted capacity, with
free tracks left on every edge. r04 takes that up.
