t49: the returning chain held to met5, and make signoff again on 364464a
========================================================================

t49 is built from commit a844e15 (taken back in 022832a): met5's
global-routing adjustment at 0 instead of 0.05, and the 133 wires of the
returning chain held to met4 and met5 (``set_net_routing -layers``) from
placement on and in the ECO. The rest is t48's flow; the run stopped after
the ECO and was not signed off.

At 0.05 the global router counted 100,840 tracks of met5 (t48); at 0 it
counts 186,154, since a gcell row of 6.9 um holds about two met5 tracks and
the adjustment rounded them down to one. Total congestion fell from 2,054
to 1,824 tracks and met5's from 37 to 0, and detailed routing ended with
no antenna violation.

Length of the chain's 133 wires by layer, read from the router's database
(``5_2_routed.odb`` written out as DEF):

========= =========== ===========
Layer     t48 (mm)    t49 (mm)
========= =========== ===========
met5      212.7       306.0
met4      24.8        17.1
met3      26.6        0.1
met2      7.8         0.1
met1      68.3        0.0
========= =========== ===========

The ECO's own extraction, pins at or over a limit after its rounds
(distinct pins over the slew limit in its last report):

============================================ ========== ==========
Figure                                       t48        t49
============================================ ========== ==========
setup before the ECO (ns)                    +0.269     +0.295
hold before the ECO (ns)                     +0.043     +0.072
setup, hold after the ECO (ns)               +0.297,    +0.309,
                                             +0.041     +0.070
pins over the slew limit after               271        531
of them at the chain's repeaters and diodes  175        333
worst western input (ns)                     2.03       1.24
============================================ ========== ==========

On met5 the worst western input fell from 2.03 to 1.24 ns, but a straight
2.3 mm met5 wire (1.6 um wide) loads its ``buf_16`` with enough
capacitance that every western input and diode and 67 eastern outputs
stood over 0.75 ns, and the other pins over a limit rose from 96 to 198.
The chain's wires on met5 need a repeater between the two ends, at a
third or half of the way; only the gaps between the tiles can hold one.
The change was taken back.

make signoff on commit 364464a
------------------------------

``make signoff`` ran as a whole on commit 364464a in a new build folder
(14:13 to 15:53, beside t49): both levels from synthesis to GDS, both
sign-off runs and every own check. The top's flow repeated t48's ECO
figures (setup +0.269 ns before and +0.297 ns after, hold +0.041 ns), and
the verdicts and figures are s15's and s17's::

  SIGNOFF PASS ixf_tile: 28 passed
  SIGNOFF OPEN ixf_top (not signed off): 30 passed; open: electrical
  fail slew/func/ss_100C_1v60: 203 pins over; worst chain_west907/A
  2.404 ns (at most 0.75)
  fail capacitance/func/ss_100C_1v60: 1 pins over; worst
  u_ctx_sram5.u_macro/dout0[16] 27.64 fF (at most 27.56)

The scan shift simulation passed on all 32 of the top's chains, and the
keep-out and utilization rules passed on the final layouts.
