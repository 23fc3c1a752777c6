t80 to t89: the top laid out again for the clocked reset
========================================================

The clocked reset changes the top's RTL after the freeze a second time:
every flip-flop that feeds an SRAM, the other clock domain, the register
file's write enables or the sensor's pins now takes a reset that changes
at clock edges only, and so do the readies and the AXI address phases.
The tile's RTL is unchanged, and its layout was built again from an empty
build folder with the same flow. Every run here is at four threads.

t80: the first form of the reset (commit 7f19b23)
-------------------------------------------------

The whole flow on the first form of the RTL stopped at global routing
with GRT-0116: 45 gcell edges short of tracks, where t78 had none, the
tightest at 242% near (1297, 703) um. The worst horizontal overflow lay
at x = 283 to 290 um and x = 2015 to 2022 um over y = 1387 to 1428 um,
under the outer tiles' lower edges. The RTL changed again after the
reading of that form (see the design review), so the run was not
pursued. Its logs went with the build folder, and the figures here were
copied from them before.

t81: the first routed layout (commit c9ea670)
---------------------------------------------

Synthesis gives 16,591 cells, 4,052 of them registers, against 16,535
and 4,048 on t78. Its estimate before any repair is -0.55 ns against
-1.63 ns on the old RTL: the clocked reset takes the reset off the
dispatch paths into the head and the schedule, which t78's synthesis had
through a data input.

================================ ============ ============ ========
Step (t81)                       Setup (ns)   Hold (ns)    Overflow
================================ ============ ============ ========
placement                        +0.155       --           --
clock tree, after repair         +0.477       +0.080       --
global route, after repair       +0.005       +0.055       1,441
ECO, before                      -0.005       +0.037       --
ECO, after the repair rounds     +0.253       +0.034       --
ECO, each corner on its own      +0.309       +0.019       --
rules
ECO, after the hold round        +0.309       +0.039       --
================================ ============ ============ ========

Detailed routing left no violation, and neither did the ECO. The re-aim
of the tiles' clock pins changed no cell: the pins came at 3.484, 3.640,
3.539 and 3.439 ns against an aim of 3.793 ns, and every step towards it
cost setup slack, which stood at -0.005 ns then. The hold round gave a
delay cell to 2 endpoints, where t79's gave 63.

The ECO started with 1,871 pins at or over a slew or load limit on its
own extraction and ended its rounds with 1,587, where the same ECO on
t78's database starts with 396 and ends with 81 (t82). Sign-off's
timing groups on t81 (``signoff run signoff/ixf_top.toml --only
slack,electrical``)::

  OPEN  electrical   11 of 19 items passed
        fail slew/func/ss_100C_1v60: 1236 pins over; worst load_slew83115/A 1.783 ns (at most 0.75)
        fail capacitance/func/ss_100C_1v60: 1 pins over; worst load_slew83223/X 603.5 fF (at most 585.9)
        fail slew/func/tt_025C_1v80: 37 pins over; worst rebuffer85878/A 1.187 ns (at most 0.75)
        fail slew/func/ff_n40C_1v95: 4 pins over; worst rebuffer85878/A 0.8238 ns (at most 0.75)
  PASS  slack        45 of 45 items passed
  figures: period_ns=8.978 setup_slack_ns=0.33394 hold_slack_ns=0.032637

Of the 1,236 pins over the limit at ss, 1,200 were traced to their nets:
384 nets. Nearly all of these pins lie in the spine between y = 800 and
1,600 um, and 999 of them between x = 400 and 1,600 um. 522 of them are
on nets that span 750 um or more (a ``buf_12`` at x = 176 um driving
three loads up to x = 1,705 um is the worst), 566 are on nets that the
repairs' own buffers drive, and 119 on seven nets of the register file's
write data, where one ``inv_2`` or ``inv_4`` drives the same bit of all
16 registers.

The cause is the repair after the tree. t78's placement ended 1.63 ns
short on its slowest dispatch path, so that repair rebuilt the buffering
of the spine's paths (3,326 buffers taken out, 6,672 put in, 11,903 cells
resized), and the long nets came out of it with strong drivers as a side
effect. t81's placement ends met, and the same repair takes out 955 and
puts in 1,170. The flow's design repair then sees 127 slews over the
limit on the global routes, but the routed wires run longer.

t82: t79 built again, for reference (commit 30ce37f)
----------------------------------------------------

The old RTL through the same flow in this build folder gives t78's and
t79's figures exactly: 1,257 overflow and +0.195 ns at global route, and
after the ECO setup +0.309 ns, hold +0.031 ns, 63 pairs of hold cells.
The tool versions are those of t79, so t81's figures come from the RTL.

t83 to t87: more buffering before the detailed routes
-----------------------------------------------------

Each of these adds buffering for slew on t81's netlist, where the
routed wires need it, and each was judged at global routing.

===== ============================================= ========== =========== ============
Run   Change to t81's flow                          Buffers    Overflow    Outcome
                                                    added      (short)
===== ============================================= ========== =========== ============
t83   slew and load margins of 20% in every design  195        3,275 (223) GRT-0116
      repair of the flow (``SLEW_MARGIN``,                     before
      ``CAP_MARGIN``)                                          repair
t84   ``repair_design`` with margins of 20% on the  4,061      28,369      setup
      global routes, ahead of the setup repair                 before      -0.296 ns,
                                                               rerouting   5,286 tracks
                                                                           over 115%
t85   a setup margin of 0.3 ns in the repair after  0 (6,187   3,204 (142) GRT-0116
      the tree                                      resized)
t86   ``repair_design`` with margins of 20% after   592        2,602 (126) GRT-0116
      the tree's setup repair
t87   ``repair_design -max_wire_length 600`` after  2,209      5,874 (297) GRT-0116
      the tree's setup repair
===== ============================================= ========== =========== ============

An earlier form of t84, with the repair after the hold repair, ended at
-1.769 ns on the global routes. Every one of these overflowed where t81
did not, with the same hot spot near (1297, 607) um at 225 to 259% of
the capacity. The spine has no routing margin for the buffers that its
long nets need, as t54 to t62 had found.

t88 and t89: the slave's handshake fix (commit d0a31a1)
-------------------------------------------------------

The testbench then found that the slave acted on an address phase whose
valids the master had withdrawn in an AXI reset, and commit d0a31a1 takes
each phase together with its valids. Synthesis gives 16,635 cells. This
netlist's placement ends at -0.025 ns, so the repair after the tree takes
out 1,747 buffers and puts in 2,818, and reaches +0.542 ns.

t88's first global route stopped with GRT-0116: 68 gcell edges short of
tracks, a count that the router's passes had not changed from pass 80
on, under the outer tiles' lower edges (x = 283 to 407 um and 2,015 to
2,022 um, y = 1,380 to 1,428 um), where t80 had stopped too. The total
overflow, 1,413 tracks, was no worse than t81's. t89 lets that route go
on (commit 3fab195): the repairs left 19 short edges and 1,585 tracks of
overflow, and detailed routing ended with no violation in its third
pass.

================================ ============ ============ ========
Step (t89)                       Setup (ns)   Hold (ns)    Overflow
================================ ============ ============ ========
placement                        -0.025       -0.108       --
clock tree, after repair         +0.542       +0.079       --
global route, after repair       +0.336       --           1,585
ECO, before                      +0.317       +0.037       --
ECO, after the repair rounds     +0.310       +0.046       --
ECO, each corner on its own      +0.310       -0.081       --
rules
ECO, after the hold round        +0.310       +0.034       --
================================ ============ ============ ========

The re-aim again changed no cell (tile pins at 3.858, 3.946, 3.721 and
3.786 ns against 3.989 ns). The ECO's rounds took the pins at or over a
limit from 941 to 564, and the hold round gave a delay cell to 12
endpoints. Sign-off's timing groups on t89::

  OPEN  electrical   15 of 19 items passed
        fail slew/func/ss_100C_1v60: 372 pins over; worst ANTENNA_241/DIODE 1.489 ns (at most 0.75)
        fail slew/func/tt_025C_1v80: 9 pins over; worst load_slew70544/A 0.9254 ns (at most 0.75)
  PASS  slack        45 of 45 items passed
  figures: period_ns=8.978 setup_slack_ns=0.33985 hold_slack_ns=0.026815

The 372 pins lie on 153 nets, all in the spine between y = 800 and
1,600 um and 263 of them between x = 800 and 1,600 um. 120 are on nets
that span 750 um or more, 214 on nets of 250 to 750 um, and 138 on nets
that the repairs' own buffers drive. None is on the register file's
write data.

t89's layout stands. Five attempts at more buffering (t83 to t87) missed
and t89's own repair after the tree did better than any of them, so the
slew item stays open with t89's figure. The next step is the spine's
floorplan, which the pending list names.

Before and after
----------------

==================================== ================ ================ ================
Figure                               t79 (old RTL)    t81              t89
==================================== ================ ================ ================
synthesized cells of the top         16,535           16,591           16,635
global route overflow                1,257            1,441            1,585
flow's setup / hold after the ECO    +0.309 / +0.031  +0.309 / +0.039  +0.310 / +0.034
pins at or over a limit, ECO's last  81               1,587            564
pins over slew at ss at sign-off     37               1,236            372
pins over load at sign-off           0                1                0
hold round's cells                   63 pairs         2                12
==================================== ================ ================ ================

The whole sign-off of both levels on t89's layout is run s22.
