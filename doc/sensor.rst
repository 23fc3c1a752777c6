Sensor placement and supply
===========================

The thermal and process sensor ``thermal_sensor`` (instance ``u_sensor``)
is a 120 by 90 um black box inside ``ixf_top``. It sits in the upper SRAM
row of the fabric's south band, at the hot spot of the chip's thermal map,
between the turned SRAMs ``u_ctx_sram4`` to the west and
``u_ctx_sram6`` to the east. It runs on ``axi_clk``, and the top's AXI
slave starts its measurements and reads its codes. Every figure below
names the run that produced it.

We wrote the sensor's LEF and Liberty ourselves from the figures in the
requirements, so the pin shapes and places below are ours. They must match
the analog team's layout, and we would like them confirmed.

Placement
---------

The floorplan script places the sensor with its centre at 65% of the
width and 40% of the height. It moves the lower left corner east to the
next site (0.46 um) and up or down to the nearest row edge (2.72 um), so
that rows and rails stop cleanly at the keep-out. The rule check accepts 1 um across and half a row up or down.

Measured on the final layout of run s21 (commit 780e68e, t79's layout
built again), from the sensor's COMPONENTS line and the size in its LEF.
The floorplan script fixes the sensor, and s24's layout (t95) has it at
the same origin. The distances to the cells around it below were measured
on s21 and not again:

=================================== =====================================
Figure                              Value
=================================== =====================================
origin                              (1,532.72, 769.76) um
orientation                         R0 (DEF ``N``)
box                                 (1,532.72, 769.76) to
                                    (1,652.72, 859.76) um
centre                              (1,592.72, 814.76) um
65% of the width (2,450 um)         1,592.50 um, so the centre lies
                                    0.22 um east (65.009%)
40% of the height (2,040 um)        816.00 um, so the centre lies
                                    1.24 um south (39.939%)
=================================== =====================================

Around the ring, rows of the top's logic fill a 30 um band directly south
of it, with the nearest flip-flop 4.48 um below the ring. East of it lies
the 60 um data channel of ``u_ctx_sram6``, whose buffers start 0.76 um from
the ring, and the SRAM itself starts 60.10 um away. The spine's logic
begins 72 um north of the ring. West of the ring the slot is free of
logic for about 130 um, up to the data channel of ``u_ctx_sram4``.

Keep-out
--------

The ring is 20 um wide on every side, so the keep-out is the box from
(1,512.72, 749.76) to (1,672.72, 879.76) um. The floorplan puts three
things over it:

* a hard placement blockage, and the rows under it are cut, including a
  row whose rail only touches the box, so that no cell, tap or rail lands
  there;
* a routing obstruction on met1, met2 and met3;
* the sensor's own LEF, which obstructs met1 to met3 over the whole macro
  and met4 everywhere but its pins.

Met4 and met5 are open over the ring. One VDD strap of the top's met4
grid (x = 1,519.72 um) runs north to south through the west part of the
ring, outside the sensor itself. The sensor's own 15 signal nets cross
the keep-out on met4, and on s21's layout one of them also on met5.

``make check-keepout-final`` holds the final layout to three rules:

======================================= ================================== ======
Rule                                    Meaning                            s24
======================================= ================================== ======
``sensor_ring_cells``                   no cell overlaps the sensor or     pass
                                        the ring
``sensor_ring_placement_blockage``      a hard placement blockage covers   pass
                                        the sensor and the ring
``sensor_ring_wires``                   no wire of a net that does not     pass
                                        reach the sensor lies on met1 to
                                        met3 over the sensor or the ring
======================================= ================================== ======

The flow deletes every routing obstruction before it writes the final
DEF, so on the final layout the wire rule stands in for them. The
obstructions themselves are checked on the placed layout
(``make check-floorplan``, rules ``sensor_ring_routing_blockage_met1`` to
``met3``), which passed in the same run. We ran the same rules again on
the rebuilt layout above, and every keep-out rule passed on its final and
placed DEF.

Pins
----

The signal pins are met4 stubs of 0.30 by 2.0 um along the sensor's
south edge, 1.84 um apart, from y = 769.76 to 771.76 um.

=========== ========= ======================= =====================================
Pin         Direction x on the layout (um)    Timing
=========== ========= ======================= =====================================
enable      in        1,579.03 - 1,579.33     2.0 ns setup, 0.4 ns hold to clk
select      in        1,580.87 - 1,581.17     2.0 ns setup, 0.4 ns hold to clk
start       in        1,582.71 - 1,583.01     2.0 ns setup, 0.4 ns hold to clk
clk         in        1,584.55 - 1,584.85     ``axi_clk``
done        out       1,586.39 - 1,586.69     1.0 to 6.0 ns after clk
code[0..9]  out       1,588.23 - 1,605.09,    1.0 to 6.0 ns after clk
                      1.84 um apart
=========== ========= ======================= =====================================

Supply
------

``VDD`` and ``VSS`` are two met4 straps each, 4 um wide and 78 um long,
from y = 775.76 to 853.76 um on the layout.

===== ======================= ================== ===========================
Pin   Straps (x, um)          Met5 strap, y (um) Vias on each strap
===== ======================= ================== ===========================
VDD   1,544.72 - 1,548.72     802.59 (VDD)       one array of two cuts,
      1,608.72 - 1,612.72                        4.0 by 1.6 um
VSS   1,572.72 - 1,576.72     799.19 (VSS)       one array of two cuts,
      1,636.72 - 1,640.72                        4.0 by 1.6 um
===== ======================= ================== ===========================

The top's grid has met5 straps east to west in VSS and VDD pairs every
54.4 um, and joins every macro from met5 where a strap crosses its met4
supply shapes. Over the sensor the pair at 799.19 and 802.59 um crosses
all four straps. The next pair (853.59 and 856.99 um) lies at the upper
end of the straps and is not joined, and the top's met4 straps stop below
the ring. Each sensor strap is therefore fed at one point, 26.8 um above
its lower end, through the block's met5 to the die's west and east edges,
where the chip's grid joins it.

Current and static drop
-----------------------

The IR analysis draws the sensor's 1.2 mA as 2.16 mW of macro power
(1.2 mA at 1.80 V), set in the top's sign-off limits. The sensor's Liberty
has no power of its own, so the current is not counted twice.

``make check-ir-drop`` reads the voltage files of the top's sign-off
run, finds the node of each sensor supply pin at the pin's place on the
layout, and judges the drop on VDD and the rise on VSS against 2% of the
supply. The sensor sits in the top level only, so the whole 2% belongs to
the top and nothing is shared with the tile.

==================== ======== ======== ======= ===================================
Run                  VDD      VSS      Limit   Layout
==================== ======== ======== ======= ===================================
s29                  0.653%   0.660%   2%      t110's layout, the bus band's
                                               lowest rows for buffers
s28                  0.663%   0.669%   2%      t109's layout, the same
                                               floorplan
s27                  0.653%   0.659%   2%      t100's layout, the same
                                               floorplan
s24                  0.659%   0.665%   2%      t95's layout built again, the
                                               RTL with the clocked reset
s22                  0.667%   0.672%   2%      t89's layout built again, the
                                               RTL with the clocked reset
s21                  0.666%   0.671%   2%      t79's layout built again, the
                                               RTL with the reset mends
s18                  0.695%   0.698%   2%      t48's layout built again, the
                                               release
s17                  0.695%   0.698%   2%      t48
s12                  0.693%   0.696%   2%      t43
s10                  0.693%   0.697%   2%      t41
s08                  0.706%   0.708%   2%      t38
==================== ======== ======== ======= ===================================

The figures are estimates, for these reasons:

* The analysis runs at the typical corner (1.80 V) only, on the power of
  the testbench's sustained workload.
* Each SRAM counts 5 mW, the requirements' estimate, and the tiles count
  the power of their own run.
* Each net is fed at both ends of every met5 strap at the die's edges
  (148 points) and nowhere else. The chip's grid up to those points is
  taken as ideal, so its drop adds. With 0.665% in the block (s24), the
  chip's grid may drop 1.33% before the sensor's pins reach 2%.
* Each supply pin of a macro is one node joined to all its shapes. The
  drop along the sensor's own met4 straps, from the via at 26.8 um to
  their far ends, is left to the analog team's model of the sensor.
* The current is a constant 1.2 mA at every corner, as the requirements
  give it. Dynamic drop and current density were not analysed.

Interface timing
----------------

The sensor is timed as a macro from its Liberty views, one for each
corner, with its clock pin on the ``axi_clk`` tree. The analog team gave
one set of figures, so all three views carry them unchanged, and the
constraints put the 10% derate of a typical-only view on the sensor.

=================== ========================================= ===============================
Path                What the block must give                  Budget in the block
=================== ========================================= ===============================
to enable, select,  arrival at least 2.0 ns before the next   17.956 - 0.54 - 2.0 = 15.4 ns
start (setup)       ``axi_clk`` edge                          for clock to output and wire
to enable, select,  no change until 0.4 ns after the edge     0.4 + 0.05 = 0.45 ns, so the
start (hold)                                                  flow adds about 0.3 ns on each
                                                              net at the fast corner
from code, done     valid 6.0 ns after the edge, 6.6 ns with  17.956 - 0.54 - 6.6 = 10.8 ns
(setup)             the derate                                for wire and setup
from code, done     no change before 1.0 ns, 0.9 ns with the  against 0.05 ns of hold
(hold)              derate                                    uncertainty
=================== ========================================= ===============================

The sensor timing check (``make check-sensor-timing``) extracts the final
layout at each corner with the kit's rules and times every path to and
from the sensor's pins in both modes, with the tile's and the SRAM's
views and 5% on-chip variation. Slack in ns, run s24:

========= ===== ======= ======= ======= ======== ======== ========
Pins      Check func ss func tt func ff shift ss shift tt shift ff
========= ===== ======= ======= ======= ======== ======== ========
code[9:0] setup +7.606  +9.077  +9.728  +28.990  +30.461  +31.112
code[9:0] hold  +1.683  +1.270  +1.089  +1.683   +1.270   +1.089
done      setup +7.026  +8.842  +9.537  +28.410  +30.226  +30.921
done      hold  +2.600  +1.787  +1.446  +2.600   +1.787   +1.446
enable    setup +13.249 +14.292 +14.699 +34.633  +35.676  +36.083
enable    hold  +1.229  +0.413  +0.108  +1.229   +0.413   +0.108
select    setup +13.191 +14.255 +14.672 +34.575  +35.639  +36.056
select    hold  +1.170  +0.398  +0.094  +1.170   +0.398   +0.094
start     setup +13.133 +14.228 +14.660 +34.517  +35.612  +36.044
start     hold  +1.229  +0.425  +0.113  +1.229   +0.425   +0.113
========= ===== ======= ======= ======= ======== ======== ========

The worst setup slack is +7.026 ns at ``done`` (func, ss), into the
temperature code register, and the worst hold slack +0.094 ns at
``select`` (func, ff). The check's report lists each pin with the far end
of its worst path. On t110's layout (run s29) the worst were +6.619 ns
at ``done`` (func, ss) and +0.098 ns at ``enable`` (func, ff), and on
t109's (run s28) +7.398 ns at ``done`` and +0.105 ns at ``select``; the
table above was not written again for them.

In shift both clocks run at 40 ns and the sensor's paths carry the same
figures against a longer period.

What the figures rest on
------------------------

===================================== =================================================
Figure                                Rests on
===================================== =================================================
placement                             the final DEFs of s21 and s24, the sensor's LEF size, and a
                                      die of 2,450 by 2,040 um
keep-out                              the rule check on the final DEF of s24, and on its
                                      placed DEF for the routing obstructions
static drop at the pins               s24 at tt, 1.80 V; the workload's power; 5 mW per
                                      SRAM and 1.2 mA for the sensor (estimates); feeds
                                      at the strap ends; one node per supply pin
interface timing                      s24's sensor timing check, extracted at each corner; the
                                      sensor's single set of figures and the SRAM's
                                      typical view, each derated by 10% (estimates)
===================================== =================================================

Not done: the analog team's review of the placement and supply, which the
block needs before it is complete, a thermal analysis of the placement,
dynamic drop and current density at the sensor, and any check of noise
coupled into the sensor's wires. The block's GDS holds no layout for
``thermal_sensor``, so the analog team's layout is merged in at the chip.
