r09: chain pins in one low band
===============================

In r07 the chain pins were spread over the whole height of the west and
east edges. Placement put row 0 and the chain's capture flip-flops low in
the tile, above the operand pins, so the upper chain_in bits ran far to
their flip-flops. A scratch measurement of the pin-to-flip-flop distance
on the placed tile::

  1024.92 {chain_in[126]} {source_q\[510\]$_DFF_P_}
  over 100 um: 105

We put chain_in and chain_out in the same band on both edges, from 20 um
up, two met3 tracks apart (181 um). The top then wires each hop straight
across its 40 um channel, and the chain_in bits land beside row 0.

======================================= ========= =========
Figure                                  r08       r09
======================================= ========= =========
longest chain_in to flip-flop (um)      1,025     602
placed WNS                              +0.163    +0.028
routed WNS                              -0.078    -0.105
routed TNS                              -0.090    -0.105
hold                                    0.061     0.006
======================================= ========= =========

The slack moved within the noise of a placement (about 0.1 ns either
way). The worst placed path moved to chain_out, from the last row's
registers, which the placer keeps at mid-height. We kept the band for the
top's sake, since the tile's figures neither gained nor lost beyond that
noise.
