r11: setup and hold margins of the flow's repair
================================================

At five rows the ports bind both ways (r07): an input must arrive late
enough for hold at the fast corner, where its capture flip-flop sits up to
0.13 ns after the mean clock arrival, and early enough for setup within
the 1.3 ns that the 7.2 ns budget leaves. The repair margins decide which
side gives way. Each row below is one whole run from synthesis to GDS
(2 minutes 41 seconds to 3 minutes 38 seconds).

===== ============ =========== ========= ========= ======== ==================
Run   Setup margin Hold margin Routed    Routed    Hold     Note
                               WNS       TNS
===== ============ =========== ========= ========= ======== ==================
r07   0.2          0.15        -0.060    -0.310    0.075
r08   0.2          0.08        -0.078    -0.090    0.061
r09   0.2          0.08        -0.105    -0.105    0.006    chain pins (r09)
r10   0.3          0.08        +0.098    0.000     -0.008   four inputs miss
r11   0.3          0.12        +0.165    0.000     +0.005
===== ============ =========== ========= ========= ======== ==================

With a setup margin of 0.3 ns, hold repair at the tree stage stopped short
on some inputs::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [WARNING RSZ-9487] That is taken back: setup repair did not win the slack back.

The larger hold margin of r11 gave the router's repair enough to close
both. We keep ``SETUP_SLACK_MARGIN = 0.3`` and ``HOLD_SLACK_MARGIN =
0.12``. The routed tile (r11) met setup by 0.165 ns and hold by 0.005 ns
on the router's extraction, with 0 router violations, 94 tracks of
overflow and 79% utilization (246,429 um2, 26,020 cells without fill and
taps). The worst hold paths are the operand and chain inputs, whose
early budget of 0.0 ns leaves no room, so the top must keep its own hold
margin at these pins.

Not checked: sign-off extraction and the shift mode, and other seeds. The
margins were judged on one seed, and r09 showed that a placement moves
slack by about 0.1 ns.
