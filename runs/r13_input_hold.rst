r13: hold at the tile's inputs
==============================

The routed tile of r11 met setup and hold on the router's extraction. We
then ran the sign-off timing and electrical checks alone on it (``--only
slack,electrical``), which extract the layout themselves and time both
modes at three corners. Both passed, with little hold to spare::

  figures: period_ns=8.978 setup_slack_ns=0.2042 hold_slack_ns=0.001729
  hold/func/ff_n40C_1v95 | 0.001729 ns (at least 0), operand_a[3] to source_q[3]$_DFF_P_/D

A larger hold margin (0.15 ns, r12) did not help, because hold repair at
the inputs is held back by the setup margin of the same paths. That run
failed sign-off hold by 7 ps on ``chain_in[130]``.

Every tile input has an early budget of 0.0 ns, so its hold slack is what
the tile adds after the pin, less the lateness of its capture flip-flop on
the tree. We now tighten the early input delay to -0.1 ns for the flow's
repair only, after the tree is built (``post_cts.tcl``). Sign-off and the
timing views still read the constraints as written. Setup at the inputs
gives up the same 0.1 ns, where it had 0.2 ns to spare.

============================== =========== =========== ===========
Figure                         r11         r12         r13
============================== =========== =========== ===========
hold margin (flow)             0.12        0.15        0.12
early input delay (flow)       0.0         0.0         -0.1
routed WNS (router's RC)       +0.165      +0.103      +0.047
routed hold (router's RC)      0.005       0.005       0.027
sign-off setup                 +0.204      +0.194      +0.100
sign-off hold                  +0.002      -0.007      +0.012
hold buffers                   621         --          1,702
clock tree and route time (s)  99          --          432
============================== =========== =========== ===========

The electrical check passed on r11 and r13 (worst slew 0.69 ns against the
0.75 ns limit). r13 is the tile as it stands: 0 router violations, 310
tracks of overflow, 79% utilization (244,789 um2).

The extra hold buffers are small delay cells, so the area stayed level,
but the tree stage took 4.7 minutes instead of 0.5.
The hold slack at the inputs is still only 12 ps at sign-off (now
``config_valid`` into ``u_config.write_valid``). A real early arrival
from the top (clock to output of its flip-flop and the wire) would give
these paths several tenths of a nanosecond, so the 0.0 ns early budget is
the figure to revisit.

Not checked: the other sign-off groups (routing, antennas, grid, drop,
DRC and LVS) on the tile.
