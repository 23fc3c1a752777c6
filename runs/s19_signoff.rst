s19: make signoff on commit 2ccb688
===================================

``make signoff`` ran on a fresh clone of commit 2ccb688 from an empty
build folder. It built the tile with buffered chain pins and the top of
t73 (the same flow files), and the top's layout repeated t73's ECO
(+0.301 / +0.042 ns on the ECO's extraction). The own checks that follow
the top's sign-off did not run, because the top's sign-off failed.

Tile::

  SIGNOFF PASS ixf_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
  figures: ... setup_slack_ns=0.17505 hold_slack_ns=0.015574 ...

Top::

  OPEN  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 30 pins over; worst load_slew79517/A 0.8816 ns (at most 0.75)
  FAIL  slack        41 of 45 items passed
        fail hold/func/ff_n40C_1v95: -0.11127 ns (at least 0), u_ctx_loader.ctx_rdata[19]$_DFFE_PP_/Q
             to u_axi_slave.s_axi_rdata[19]$_DFFE_PP0P_/D; 18 of 10882 endpoints miss
        fail hold/func/tt_025C_1v80: -0.028827 ns, the same path; 1 endpoint misses
  FAIL  record       17 of 19 items passed
        fail cell_area_um2: 3.3144e+05, recorded as 3.2164e+05 (within 6.43e+03)
  SIGNOFF FAIL ixf_top (not signed off): 27 passed; failed: slack, record; open: electrical

At ff the capture clock reaches ``s_axi_rdata[19]`` at 2.10 ns through
four ``clkdlybuf4s50_2`` cells at axi_clk's root (1.37 ns), while clk's
tree reaches ``ctx_rdata[19]`` at 1.66 ns and the data takes 0.33 ns.
The ECO's re-aim added the fourth cell to bring axi_clk's registers near
clk's mean at ss, and the ECO judged hold on parasitics from the max
rules alone, where clk's wire-heavy tree is slower at ff than on the min
rules that sign-off uses. The ECO saw +0.042 ns.

t75 tried the fix on s19's routed database: each corner on its own
extraction (max rules at ss, min rules at ff), then a ``dlygate4sd3_1``
at each endpoint whose hold slack is under 0.03 ns and whose setup slack
is over 1.5 ns (27 endpoints: 19 of the AXI read data and 8 of tile 3's
configuration data), placed at the endpoint, and the changed nets routed
again. Hold went from -0.119 to +0.031 ns and setup stayed at +0.229 ns
on that extraction, with no router violation. A first try with
``repair_timing -hold`` inserted 222 buffers at the drivers of long nets
and left slews up to 2.4 ns. The round is not yet in the flow, and no
sign-off judged t75.

The clean CI run of 2ccb688 (a fresh clone, an empty HOME) passed 36 of
37 steps in 52 minutes and failed the flow gate on the same crossing
(``ixf_top_routed_hold``, -0.025 ns), now listed in signoff/pending.
