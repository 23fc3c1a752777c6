s04: first whole sign-off of the top
====================================

The routed top of t25 (2,450 x 2,040 um, tile views from the routed tile)
went through the whole sign-off (``signoff run signoff/ixf_top.toml``, 6
cores, 35 minutes), with the tile's signed-off run s03 as its level
check. It is the first run of the top, so its figures were not recorded
yet. The verdict::

  SIGNOFF FAIL ixf_top (not signed off): 24 passed; failed: rtl, structure,
  antenna, slack, clocks, electrical, record

Passed: lock, size, design, placement, grid, equiv, crossings, routing,
parasitics, corners, lvs, exceptions, constrained, sdc, bench, power,
gatesim, macros, coverage, ir, drc, mutants, levels and goals.

=================================== ===================================
Figure                              Value
=================================== ===================================
setup slack (ss, func)              -0.622 ns, 44 of 10,788 endpoints
hold slack (worst corner)           +0.114 ns
clock latency, skew                 5.84 ns, 1.02 ns
power (workload, typical)           240 mW, of it 174 mW in macros
static drop                         0.058% (1.05 mV), fed over all met5
                                    supply pins
lines, branches covered             99.8%, 99.1%
mutants caught, all / control       96.7%, 95%
cells in all levels                 92,460
=================================== ===================================

The failures and what follows from each:

* structure: the two low AXI address bits are unread, as the interface
  page says. Now listed under ``[[allow]]`` with that reason.
* rtl: 2,048 register-file flip-flops did not pair with the RTL. They sit
  behind the clock gates that the RTL instantiates; the project's
  equivalence check proves the synthesized top equal to the RTL. Listed
  under ``[[retimed]]``.
* slack: ``u_issue.head[6]`` through the register-file read to
  ``u_tile3/operand_c[55]``, -0.622 ns at the slow corner, against -0.220
  ns on the router's own extraction. The operand bus to tile 3 is the
  plan's known risk.
* electrical: the tiles' ``test_mode`` pins see 3.1 ns of slew, because
  the flow's constraints hold ``test_mode`` by case analysis and repair
  then leaves its net alone; and ``dout0`` of ``u_ctx_sram7`` drives 47 fF
  against the SRAM's 27.56 fF limit.
* clocks: three port registers of the loader (``sram_csb``) sit 0.67 ns
  from the mean against 0.5 ns, and 36 clock pins there see 202 ps of slew
  against 150 ps.
* antenna: 94 nets, most on met5 at the returning chain's repeaters and
  into the tiles, whose abstract carries no antenna gate area.

The drop figure is the grid fed over every met5 supply pin, which shows
little; the drop at the sensor's supply pins and the two levels' drops
added up are for the project's own drop check, not written yet.

With both entries in, ``--only rtl,structure`` passed on the same layout:
the register check then rests 1,665 of its 8,906 compare points on 20,000
random cycles, and proves the rest.
