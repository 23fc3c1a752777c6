s01: first sign-off of the routed tile
======================================

The routed tile of r13 (five rows, 537.74 x 598.40 um) went through every
sign-off group that does not need the testbench: logic, timing, layout and
decks (``--only logic,timing,layout,decks``, 4 cores, 17 minutes). The
function group was left out because the top's bench did not pass yet.

Result::

  PASS  size, grid, placement, crossings, antenna, equiv, rtl, parasitics,
        electrical, corners, slack, routing, exceptions, constrained,
        clocks, sdc, lvs, drc
  FAIL  structure    fail unread_input: ... not listed under [[allow]]: test_mode
  ERROR power        the workload test=workload fails on the final netlist:
                     BENCH FAIL: s_axi_bvalid without an outstanding write
  ERROR ir           (the same)
  figures: synth_cells=19102 die_area_um2=3.2178e+05 cell_area_um2=2.3961e+05
           setup_slack_ns=0.099908 hold_slack_ns=0.012219 timed_endpoints=15758

Diagnosis and fixes:

* ``test_mode`` is a port of the shared abstract that the tile never reads,
  since it has no reset synchronizer. It is now listed under ``[[allow]]``
  with that reason.
* Power and IR drop need the workload run on the final netlist, which
  failed in the bench at the end of the AXI reset, before any tile
  activity. That is a bench or AXI-slave fault, followed up with the
  top's bench, and the tile's power and drop are open until it passes.

DRC (the kit's KLayout deck) and LVS (Magic and Netgen) are clean on the
tile's GDS, and the router's checker finds no violation. Hold at the fast
corner is the thinnest margin, 12 ps on an input path (see r13).
