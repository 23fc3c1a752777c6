r14 to r16: chain pins for the top, and the tile's input budgets
=================================================================

The top asked for two changes to the tile's chain pins (runs t08 to t21).
The top rotates the chain word by one lane between tiles, so
``chain_in[i]`` is driven by ``chain_out[(i + 32) mod 128]`` of the tile to
the west, and with both in bit order every hop jogged 43 um inside its
40 um channel. And the returning chain from tile 3 to tile 0 runs over the
tiles on met5, so the pins must be at least one met5 track (3.4 um) apart
at the same heights on both edges. r14 put each ``chain_in`` bit at the
height of the bit that drives it, six met3 tracks (4.08 um) apart from
20 um up on both edges.

r14 missed setup after routing on the chain inputs, which now lie up to
500 um from their capture flip-flops against a 1.51 ns share of the cycle::

  Startpoint: chain_in[13] (input port clocked by clk)
  Endpoint: source_q[397]$_DFF_P_
                                    -0.435   slack (VIOLATED)

r15 gave ``chain_in`` an input budget of 6.0 ns (2.71 ns in the tile),
which still leaves 4.49 ns for the wire of the longest hop (see the
budgets document). The chain inputs then met, and the operand inputs
missed by 0.19 ns: hold repair at the inputs, which aimed 0.1 ns past an
early budget of 0 ns, added delay on the same paths whose setup share is
1.51 ns::

  Startpoint: operand_a[51] (input port clocked by clk)
  Endpoint: source_q[51]$_DFF_P_
                                    -0.193   slack (VIOLATED)

An early budget of 0 ns is not what the top can deliver: every tile input
comes from a flip-flop whose clock to output alone is 0.18 ns at the fast
corner. r16 set the early budget of data and chain inputs to 0.2 ns, and
the flow's hold repair aims 0.1 ns inside it.

============================== ======== ======== ========
Figure                         r14      r15      r16
============================== ======== ======== ========
chain_in budget (late)         7.2      6.0      6.0
data input budget (early)      0.0      0.0      0.2
clock-tree WNS                 --       -0.325   +0.173
routed WNS (router's RC)       -0.435   -0.193   +0.101
routed TNS                     -3.166   -12.748  0.000
routed hold                    0.044    0.096    0.132
router violations              0        0        0
============================== ======== ======== ========

The top must meet the early budget of 0.2 ns at all four tile places,
which the tile-budget check of the top measures; it has not run yet. The
sign-off of r16 has not run yet either (s01 was on r13).
