Chip integration
================

``ixf_top`` is a hard block of 2,450 by 2,040 um in sky130
(sky130_fd_sc_hd cells, one 1.8 V supply). It holds the fabric's own
logic, four placed copies of the tile ``ixf_tile``, the eight context
SRAMs and the analog team's thermal and process sensor. The chip sees one
macro with signal pins on three edges, supply straps on met5 across its
whole width, and two clocks from the chip PLL. The sensor's placement,
supply and interface timing are covered for the analog team in
`Sensor placement and supply <sensor.rst>`_.

The block is not signed off. Run s29 (``make signoff`` on commit
6586533, on the tile of run t105 and the top of run t110) signs off the
tile. The top's sign-off is open on slew at 4 pins at ss and on the
antenna item, whose 54 nets are all at tile pins that the sign-off
command judges on the wrong layers; the project's check of the antenna
rule on both levels' GDS finds no violation, and every other check of
the sign-off passes. Flat timing across both levels passes. The table
under What was run gives s29's figures; figures in the text come from
s24 (t95's layout, the same RTL) unless they name another run. Figures
that rest on the SRAM's typical-only view, on the sensor's single set of
figures or on the 5 mW per SRAM of the power analysis are marked as
estimates. Positions on the layout were read from s21's final layout, and
the floorplan that fixes them is unchanged in s29 but for the bus band's
lowest 27.2 um, which hold rows for buffers from t110 on.

Outline and orientation
-----------------------

The die is the rectangle from (0, 0) to (2,450, 2,040) um, 5.00 mm2 at
1.20:1. Cells and macros stay inside a core inset by about 10 um (10.12 um
at the west edge, 10.88 um at the south edge), and only the signal pins
reach the edges. The block was built and checked in R0 only. Its west
edge faces the RV32 core, its south edge the AXI4-Lite interconnect and
the power manager, and its east edge takes the tester's scan ports. The
north edge has no pins.

=================================== =========================================
Area (y in um)                      Contents
=================================== =========================================
tile row, 1,430.72 to 2,029.12      ``u_tile0`` to ``u_tile3``, west to east,
                                    from x = 90.62 um in steps of 577.30 um
spine, 950.34 to 1,430.72           register file, issue, writeback and the
                                    buses to the tiles
SRAM band, 10.88 to 950.34          eight SRAMs in two rows, the sensor at
                                    (1,532.72, 769.76), and the AXI slave and
                                    context loader at the south-east corner
=================================== =========================================

Pins
----

The layout scripts give each interface a span of its edge, and the pin
placer sets each pin inside it. West and east pins are met3 rectangles of
0.80 by 0.30 um on a 0.68 um pitch, and south pins are met2 rectangles of
0.14 by 0.485 um on a 0.46 um pitch. Positions below are pin centres on
the final layout.

===== ===== ==== ===================== ================================================
Edge  Layer Pins Span (um)             Ports
===== ===== ==== ===================== ================================================
west  met3  302  y 1,091.06 - 1,383.46 ``core_*``, ``clk``, ``rst_n``
south met2  117  x 2,109.33 - 2,439.61 ``s_axi_*``, ``sensor_alarm``, ``axi_clk``,
                                       ``axi_rst_n``
east  met3  66   y 950.98 - 1,430.38   ``scan_in[31:0]``, ``scan_out[31:0]``,
                                       ``scan_en``, ``test_mode``
north       0
===== ===== ==== ===================== ================================================

Note that the bits of a bus are not in index order. The placer orders the
names as text, so ``core_load_data[0]`` is followed by ``[100]`` to
``[109]`` and then ``[10]``, and it swaps a few pins to shorten wires. The
chip must therefore take every pin's place from the abstract. The scripts
fix only the spans, so a rebuild after a netlist change can move pins
inside them.

West edge, from south to north:

===================== ==========================================================
y (um)                Ports
===================== ==========================================================
1,091.06 - 1,110.78   ``core_done_valid``, ``core_issue_opcode``,
                      ``core_issue_rd``, ``core_issue_ready``, ``core_issue_rs1``
                      to ``rs3`` and ``core_issue_valid``, with three bits of
                      ``core_done_rd`` among them
1,111.46 - 1,200.54   119 bits of ``core_load_data`` with the fourth bit of
                      ``core_done_rd`` at 1,114.18, then ``core_load_rd``,
                      ``core_load_ready``, six more data bits and
                      ``core_load_valid``
1,201.22 - 1,294.38   ``core_store_data`` with the last three bits of
                      ``core_load_data`` among its first bits, then
                      ``core_store_data_valid``, ``core_store_ready``,
                      ``core_store_rs`` and ``core_store_valid``
1,295.06              ``rst_n``
1,383.46              ``clk``
===================== ==========================================================

South edge, from west to east:

===================== ==========================================================
x (um)                Ports
===================== ==========================================================
2,109.33              ``axi_clk``
2,109.79              ``axi_rst_n``
2,110.25 - 2,126.35   ``s_axi_araddr`` (14 bits), ``s_axi_arready``,
                      ``s_axi_arvalid``, ``s_axi_awaddr`` (14 bits),
                      ``s_axi_awready``, ``s_axi_awvalid``, ``s_axi_bready``,
                      ``s_axi_bresp`` and ``s_axi_bvalid``
2,126.81 - 2,142.91   ``s_axi_rdata``, ``s_axi_rready``, ``s_axi_rresp`` and
                      ``s_axi_rvalid``
2,143.37 - 2,160.39   ``s_axi_wdata``, ``s_axi_wready``, ``s_axi_wstrb`` and
                      ``s_axi_wvalid``
2,160.85              ``sensor_alarm``
2,437.31 - 2,439.61   two bits each of ``s_axi_araddr`` and ``s_axi_awaddr``
===================== ==========================================================

East edge, from south to north:

===================== ==========================================================
y (um)                Ports
===================== ==========================================================
950.98 - 955.74       ``scan_in[24]`` to ``[31]``, the top's own chains
1,030.54              ``test_mode``
1,078.82              ``scan_en``
1,392.98 - 1,408.62   ``scan_out`` of the tiles' chains 0 to 23
1,409.30 - 1,424.94   ``scan_in`` of the tiles' chains 0 to 23
1,425.62 - 1,430.38   ``scan_out[24]`` to ``[31]``
===================== ==========================================================

No path runs from an input pin to an output pin within one cycle. The
ports' behaviour, and which outputs come straight from flip-flops, is
specified in the interface page (``interface.rst``).

Clocks
------

======= ===== ======================= ===== ====================================
Clock   Pin   Functional              Shift Drives
======= ===== ======================= ===== ====================================
clk     west  8.978 ns (111.375 MHz)  40 ns fabric, core interface, SRAMs, tiles
axi_clk south 17.956 ns (55.6875 MHz) 40 ns AXI4-Lite slave, sensor
======= ===== ======================= ===== ====================================

``axi_clk`` is ``clk`` divided by two in the chip, with its rising edges
on rising edges of ``clk``. The block times the two domains together. The
constraints define both clocks from time 0 at their pins, the sign-off
declares them related, and the handshakes between the domains pass no
synchronizer, so every path between them is an ordinary timed path. The
chip must deliver both with their rising edges together at the block's
pins. The block assumes no skew between the two pins, and any skew that
the chip leaves counts one for one against the paths that cross. These
paths have a worst setup slack at ss of +3.005 ns from ``clk`` to
``axi_clk`` and +1.894 ns from ``axi_clk`` to ``clk``, and a worst hold
slack at ff of +0.111 ns and +0.680 ns (flat timing of both levels). So
``axi_clk`` may reach its pin up to 0.111 ns after ``clk``, where the
hold of the paths into ``axi_clk`` binds, and up to 0.680 ns before it,
where the hold of the paths into ``clk`` binds. Inside the block the
sign-off's mean clock arrival over the ``axi_clk`` port registers lies
0.036 ns (ss), 0.089 ns (tt) and 0.106 ns (ff) after that over the
``clk`` port registers.

Setup uncertainty is 3% of each period (0.27 ns on ``clk``, 0.54 ns on
``axi_clk``, 1.2 ns in shift) and hold uncertainty 0.05 ns. In shift the
tester drives both pins at 40 ns with their rising edges together.

Resets and test inputs
----------------------

``rst_n`` belongs to ``clk`` and ``axi_rst_n`` to ``axi_clk``. Both are
active low, asserted asynchronously, and released through a
synchronizer in their own domain, so the chip can release either at any
time after holding it low for at least four cycles of its own clock, with
that clock running. The path from each pin to its flip-flops is bounded by one period
of its clock (8.978 ns and 17.956 ns, 40 ns in shift), and neither pin
has a hold check. ``scan_en`` and ``test_mode`` must be 0 in functional mode.
``test_mode`` bypasses the reset synchronizers for the tester.

Each reset can be asserted alone:

============= ============================================ ==========================================
Reset         While it is asserted                         After it is released
============= ============================================ ==========================================
``rst_n``     ``core_done_valid`` and                      The tiles leave reset at the fourth
              ``core_store_data_valid`` are low from the   ``clk`` edge and the core readies rise at
              cycle in which it falls (cycle *n*). The     the fifth, so the first handshake can be
              readies and the rest of the fabric take the  at the sixth, or each one edge later for a
              reset at edge *n+3*, or *n+4* for a fall     rise close to a ``clk`` edge. No context
              close to edge *n+1*, and the tiles clear     is loaded, so the first instruction
              just after the edge before. Until then the   causes a context load. A context access
              fabric goes on, and a request handshaken at  waiting on AXI is taken once STATUS bit 10
              the reset's edge is dropped. Register        has cleared.
              writes due up to then take place whole,
              without ``core_done_valid``, and
              ``core_store_data`` can take an accepted
              store's data. Other buffered and in-flight
              requests are dropped, and the register file
              keeps its other contents. A new AXI access
              to the context memory waits with its ready
              low. One whose ready is already high, or
              one outstanding, answers SLVERR unless the
              fabric has acknowledged it, and a write
              answered SLVERR may or may not have been
              performed. AXI accesses to the registers at
              0x2000 and up go on.
``axi_rst_n`` The response valids are low at once, and an  The AXI readies can rise from the fifth
              outstanding transaction is dropped without   ``axi_clk`` edge, so the first handshake
              a response. The AXI readies and the rest of  can be at the sixth. Measurements start
              the slave take the reset at the third        after 256 ``axi_clk`` cycles. Monitoring
              ``axi_clk`` edge after the fall, or the      resets on with a threshold of 0x300, so
              fourth, and an access handshaken until then  a hot die raises the alarm again by
              is dropped too. A write already passed to    itself within about 512 cycles (9.2 us),
              the fabric may have been performed. The      one quiet time and one conversion of at
              sensor registers take their reset values and most 255 cycles.
              ``sensor_alarm`` is low. The core interface
              goes on.
============= ============================================ ==========================================

Port budgets
------------

Each budget is the time outside the block. It counts from the mean clock
arrival at the block's own registers, not from the clock pin, as the
budgets chapter explains (``budgets.rst``). The delivered timing models
turn these into arcs from the clock pins, so the chip times the block
from its ``clk`` and ``axi_clk`` pins. The limits are locked in the
sign-off configuration.

Functional mode (``scan_en`` and ``test_mode`` held at 0):

====================================== ======== ========= ========== =========
Ports                                  Clock    Input max Output max Min
====================================== ======== ========= ========== =========
``core_*``                             clk      3.6 ns    3.6 ns     0 ns
``s_axi_*``                            axi_clk  9.0 ns    9.0 ns     0 ns
``sensor_alarm``                       axi_clk            9.9 ns     0 ns
``scan_in[30:0]``, ``scan_en``,        clk      2.69 ns   2.69 ns    0 ns
``scan_out[30:0]``
``scan_in[31]``, ``scan_out[31]``      axi_clk  5.39 ns   5.39 ns    0 ns
====================================== ======== ========= ========== =========

Shift mode (``scan_en`` and ``test_mode`` held at 1, both clocks at
40 ns): every port except the clocks, the resets, ``scan_en`` and
``test_mode`` takes 12 ns in and out, 30% of the period. ``s_axi_*``,
``sensor_alarm``, ``scan_in[31]`` and ``scan_out[31]`` count on
``axi_clk`` and the rest on ``clk``.

Every input was timed with a ``sky130_fd_sc_hd__buf_4`` driving it and
every output with 10 fF of load. The scan ports carry no budget in the
specification, so they take 30% of their clock's period.

Power pins and grid
-------------------

The block has one supply pair, ``VDD`` and ``VSS``, and its supply pins
are the met5 straps of its grid. They run east to west over the whole
core, 1.6 um wide, in VSS and VDD pairs 1.8 um apart every 54.4 um.

===== ===== ====== ================================ ====================
Net   Layer Straps Centres (y, um)                  Length (x, um)
===== ===== ====== ================================ ====================
VDD   met5  37     40.99 + 54.4 k, up to 1,999.39   10.12 - 2,439.84
VSS   met5  37     37.59 + 54.4 k, up to 1,995.99   10.12 - 2,439.84
===== ===== ====== ================================ ====================

Below them are met1 rails along the rows and met4 straps of 1.6 um every
54.4 um from south to north. The tiles, the SRAMs (``vccd1``, ``vssd1``)
and the sensor are joined by vias where the met5 straps cross their met4
supply shapes. The upper SRAM row is turned, so its supply ring lies east
to west, and the grid sets the met5 offset so that one pair lies exactly
on its south segments. That pair is the only feed of those four SRAMs.

The chip must join every met5 strap at both ends, at the west and east
edges. The block's IR analysis feeds each net at exactly those points (148
in all, 0.8 um inside each strap's end) and nowhere else, so its figures
hold only when the chip's grid meets every strap there. The chip cannot
run its own straps across the block, because the block routes signals on
met5 as well. The chip's own drop up to the strap ends adds to the
figures below.

Static drop at the typical corner (1.80 V) on the power of the
testbench's sustained workload, fed at the strap ends. These are estimates, because the power counts 5 mW for
each SRAM.

=================================== ======= ======= =====
Figure                              VDD     VSS     Limit
=================================== ======= ======= =====
Top's worst node (``u_ctx_sram4``)  1.271%  1.231%  2.0%
Top at the tile pins plus the tile  0.626%  0.629%  3%
(worst tile)
Sensor supply pins                  0.659%  0.665%  2%
=================================== ======= ======= =====

The sensor's supply pins leave 1.33% of the 2% limit to the chip's grid
up to the strap ends. The block drew 223 mW on the same workload, also an
estimate.

Routing blockages and the sensor keep-out
-----------------------------------------

The block routes signals on met1 to met5 and its grid on met1, met4 and
met5 over the whole outline, so the chip must route nothing across it and
should treat the outline as blocked on every layer apart from pin access.
Over the tile row met5 carries most of the returning chain from tile 3
back to tile 0 (133 wires of 2.3 mm).

Inside the block the sensor and a ring of 20 um around it form the
keep-out, the box from (1,512.72, 749.76) to (1,672.72, 879.76) um. It
carries a hard placement blockage and a routing obstruction on met1, met2
and met3, and no foreign signal wire crosses it on those layers. The
check on the final layout found no cell in the ring and no foreign
wire over it. The sensor chapter gives the details.

Views delivered
---------------

``make handoff`` writes the views from the final layouts into
``build/handoff``, with a list of the files and their checksums in
``contents.txt``.

=================================== =================================================
File                                Contents
=================================== =================================================
``ixf_top.gds``                     the top merged with the tile's and the SRAMs'
                                    layouts. The cell ``thermal_sensor`` holds no
                                    layout, so the analog team's layout must be merged
                                    in under that name.
``ixf_tile.gds``                    the tile alone
``ixf_top.lef``                     outline, signal pins on their layers, ``VDD``
                                    and ``VSS`` on met5, and obstructions over the
                                    whole outline
``ixf_top_<corner>.lib``            timing model in the functional mode at
                                    ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
                                    (estimates, below)
``ixf_top.v``, ``ixf_tile.v``       final netlists of the top and of the tile
``ixf_top_<corner>.spef``,          parasitics at each corner. The top's SPEF treats
``ixf_tile_<corner>.spef``          the tiles as macros, so the tile's SPEF is read
                                    once for each of ``u_tile0`` to ``u_tile3``.
``ixf_top_func.sdc``,               each mode's constraints as read on the final
``ixf_top_shift.sdc``               netlist. A register's clock pin stands in each
                                    port delay for the mean clock arrival.
``thermal_sensor.lef``,             the sensor's views, as the block used them
``thermal_sensor_<corner>.lib``
``ir_drop.rpt``                     the static drop at the sensor's supply pins and
                                    over both levels
``read_back.rpt``,                  every view read back once by the tools that use
``model_vs_flat.rpt``               it, and the models' port timing against flat
                                    timing of both levels at the same ports
=================================== =================================================

The timing models are estimates. The SRAM has only a typical view, which
the constraints derate by 10% for the slow and fast corners, and the
sensor's views carry one set of figures for every corner with the same
derate. A model whose port timing is optimistic by more than 0.020 ns
against flat timing fails the comparison.

What was run
------------

========================================= ============================================ ==========
Check                                     Result                                       Run
========================================= ============================================ ==========
Sign-off of the tile                      SIGNOFF PASS, setup +0.179 ns, hold          s29
                                          +0.015 ns
Sign-off of the top                       open on electrical (slew at 4 pins at ss)    s29
                                          and on antenna (54 nets, all at tile pins,
                                          ``tool:``), setup +0.382 ns, hold
                                          +0.075 ns at every corner, DRC and LVS
                                          clean
Antenna rule on both levels' GDS          clean on both, the macros' own metal and     s29
                                          gates included
Flat timing across both levels            setup +0.286 ns (ss), hold +0.075 ns (ff)    s29
Tile budgets in the four places           60 of 64 met                                 s29
Static drop                               sensor pins 0.653% VDD, 0.660% VSS; both     s29
                                          levels summed within 0.628%
Sensor interface timing at its pins       setup +6.619 ns, hold +0.098 ns (worst over  s29
                                          both modes and three corners)
Sensor keep-out on the final layout       clean                                        s29
Scan shift through all 32 chains          pass                                         s29
Scan capture, one edge in test mode       equal to the RTL at both levels, without     s29
                                          delays and with routed delays at ss and ff
Hand-off views read back                  every view read; models within 0.008 ns of   s29
                                          flat timing at every port and corner
========================================= ============================================ ==========

These were not run: timing of the block in the chip with the chip's
clock tree, which the Liberty models stand in for; the block in any
orientation but R0; the static drop at the slow and fast corners, dynamic
drop and current density; an at-speed scan capture; and the analog team's acceptance of the sensor's placement
and supply. The open items stand in ``signoff/pending`` with their
figures.
