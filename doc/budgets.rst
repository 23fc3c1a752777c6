Timing budgets
==============

The fabric is timed on two clocks that come from the same PLL. ``clk`` runs at
8.978 ns and ``axi_clk`` at 17.956 ns, with its rising edges on rising edges
of ``clk``, so the two are timed together and the sign-off configuration of
the top declares them related. Every figure below is at the slow corner (ss,
1.60 V, 100 C) unless it says otherwise.

Every path carries the same margins:

======================== ====================================================
Margin                   Value
======================== ====================================================
setup uncertainty        3% of the period: 0.27 ns on ``clk``, 0.54 ns on
                         ``axi_clk``, 1.2 ns on both in shift
hold uncertainty         0.05 ns
on-chip variation        5% early and late, on cells and nets
typical-only views       10% early and late on the context SRAM and the sensor
maximum transition       0.75 ns on every pin
======================== ====================================================

So a ``clk`` path has 8.978 - 0.27 = 8.708 ns from the launching edge to the
setup of the capturing flip-flop, and we call that the usable cycle below.

Port delays count from the mean clock arrival at the level's own registers,
and not from the clock pin. A budget of 3.6 ns on an input therefore means
that the signal arrives 3.6 ns after the average register of the level sees
its clock edge. The constraints get that reference from the sign-off
command's ``at_mean_arrival`` procedure once the tree is built, and plain
``-clock`` before it.

Modes
-----

========== ===================== ========= ============= =====================
Mode       Clocks                scan_en   test_mode     Use
========== ===================== ========= ============= =====================
func       8.978 ns, 17.956 ns   0         0             normal operation
shift      40 ns, 40 ns          1         1             scan shift at 25 MHz
flow       8.978 ns, 17.956 ns   free      free          synthesis and layout
========== ===================== ========= ============= =====================

We hold ``test_mode`` at 1 in shift, as the tester does, so the reset
synchronizers are bypassed and a shifting chain never resets itself through
a synchronizer whose flip-flops are also shifting. The layout flow reads the
functional constraints with ``scan_en`` and ``test_mode`` left free, so that
hold is repaired on the shift paths too. The sign-off modes then hold both
inputs by case analysis.

Top-level ports
---------------

These come from the specification and are locked in its limits.

================ ========= ======= ======= ================================
Ports            Clock     Input   Output  Reason
================ ========= ======= ======= ================================
``core_*``       clk       3.6 ns  3.6 ns  the core abuts the west edge
``s_axi_*``      axi_clk   9.0 ns  9.0 ns  the interconnect is distant
``sensor_alarm`` axi_clk           9.9 ns  to the power manager
================ ========= ======= ======= ================================

Minimum delays are 0 everywhere. Every input is driven by
``sky130_fd_sc_hd__buf_4`` and every output drives 10 fF. Note that no core
input reaches a core output in one cycle, because the budget for such a path
would be 8.978 - 3.6 - 3.6 - 0.27 = 1.5 ns.

The specification gives the scan ports no budget, so we give them 30% of
their clock's period outside the block: 2.69 ns on ``clk`` for chains 0 to 30,
5.39 ns on ``axi_clk`` for chain 31, and 12 ns in shift. In shift every port
takes that 12 ns, because the tester drives them all.

Resets
~~~~~~

``rst_n`` and ``axi_rst_n`` assert at any time and are released through a
two-stage synchronizer in their own domain, so they have no input delay. Each
one is bounded by a maximum delay of one period of its clock (8.978 ns and
17.956 ns, 40 ns in shift), counted from the pin without the clock latency,
and its hold and removal checks are cut. In shift the bypass takes each reset
straight to every flip-flop of its domain, and the same bound covers that
tree.

Context SRAM pins
~~~~~~~~~~~~~~~~~

The SRAM's Liberty limits the slew on its address and mask pins to 0.04 ns,
which no sky130hd cell reaches. Its setup and hold tables are flat in slew,
so we hold those pins to the design's 0.75 ns and list them with that reason
in the sign-off configuration. The SRAM has only a typical view, so its
delays take the 10% derate, and figures that rest on it are estimates.

Sensor interface
----------------

The sensor is clocked by ``axi_clk``. Its inputs need 2.0 ns setup and 0.4 ns
hold, and its outputs change 1.0 to 6.0 ns after the edge. The analog team
gave one set of figures, so all three corner views carry them unchanged and
the sensor takes the 10% derate of a typical-only view.

=================== ===================================================
Path                Budget
=================== ===================================================
flop to sensor      17.956 - 0.54 - 2.0 = 15.4 ns for clock-to-output
                    and wire
sensor to flop      17.956 - 0.54 - 6.6 = 10.8 ns for wire and setup
sensor input hold   0.4 + 0.05 = 0.45 ns against 0.17 ns clock to
                    output of a scan flip-flop at the fast corner, so the
                    flow must add about 0.3 ns on each of the three nets
sensor output hold  0.9 ns early delay against 0.05 ns, met
=================== ===================================================

Tile ports
----------

The tile is hardened once and placed four times, so its budgets must hold at
tile 0 and tile 3, the ends of the 900 um operand bus, and on the chain from
tile 3 back to tile 0 across the die. Every tile input lands on a flip-flop
and every output leaves a flip-flop or the result mux, whose select is
registered, so each path that crosses the tile edge is split between two
levels and its two shares must add up to the usable cycle of 8.708 ns.

The slow-corner figures of the cells involved, read from the kit's Liberty:

======================================== ========
Figure                                   Value
======================================== ========
``sdfxtp_1`` clock to output             0.62 ns
``sdfxtp_1`` setup                       0.46 ns
``buf_4`` delay                          0.22 ns
``mux4_1`` delay                         1.18 ns
======================================== ========

Operand bus and other inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The operands leave the issue register Q0, pass the register-file read (about
4.5 ns) and the operand bus (about 1.5 ns over 900 um), and are captured in
the tile with no logic ahead of the flip-flops. On the top's side that is
0.62 + 4.5 + 1.5 = 6.62 ns, or 6.95 ns with the 5% derate, so we give the top
7.2 ns and 0.25 ns of margin. The tile keeps 8.708 - 7.2 = 1.51 ns, which
holds an input buffer (0.22 ns), the setup of a scan flip-flop (0.46 ns) and
the derate, and leaves about 0.75 ns for the wire from the pin and for clock
skew. This is why the capture flip-flops must sit near their pins.

``issue_valid``, ``issue_variant``, ``result_row`` and the configuration bus
take the same 7.2 ns. The dispatch decision that gates ``issue_valid`` runs
beside the register-file read, and the configuration bus comes from
registered SRAM data, so neither needs more than the operands do.

Result
~~~~~~

The result leaves through a mux of the row registers. Its select comes from
the registered ``result_row``, which must fan out to 128 bits. In the tile
that is 0.62 ns clock to output, about 0.5 ns of select buffering, a 4:1 mux
(1.18 ns) and an output buffer, about 2.8 ns with the derate, or 3.3 ns with
five rows. At the top the result crosses up to 900 um of bus (1.5 ns) and the
writeback's nibble select (1.2 ns) before the setup of its register, about
3.3 ns with the derate. We split the cycle as 3.7 ns for the tile and an
output delay of 5.0 ns for the top, which leaves margin on both sides.

Chain
~~~~~

``chain_out`` comes straight from the last row register. The tile needs 0.62
ns to the register's output, a buffer and the derate, under 1 ns, and gets
1.51 ns, an output delay of 7.2 ns. The chain pins are spread over the
tile's height at one met5 track or more apart (see the floorplan), so a
``chain_in`` pin can lie 500 um from its capture flip-flop. The receiving
tile therefore gets 2.71 ns, an input delay of 6.0 ns, and the top has
8.708 - 1.51 - 2.71 = 4.49 ns of wire between them. The longest hop, from
tile 3's east edge back to tile 0's west edge, is about 2,200 um. At the
operand bus's 1.5 ns per 900 um that is about 3.7 ns, or 3.9 ns with the
derate, which leaves 0.6 ns. The tile's routed run r14 missed by 0.44 ns
on ``chain_in`` with the earlier 7.2 ns budget.

Reset
~~~~~

The tile's ``rst_n`` is the top's synchronized ``clk`` reset, released on a
clock edge, so the tile times it as a clocked input. About 1,000 flip-flops
of the tile take it (the configuration registers and the valid bits), so the
tile needs a tree of its own. We give the top 4.5 ns for the synchronizer,
the bypass mux and the wire to all four tiles, and the tile the remaining
4.2 ns for its tree and the recovery check. In shift the tile's reset is the
top's pin through the bypass, and it takes the shift budget of 12 ns.

Summary
~~~~~~~

======================================== ========= ======== ===========
Tile ports                               Direction Func max Shift max
======================================== ========= ======== ===========
``operand_*``, ``issue_*``,              in        7.2 ns   12 ns
``result_row``, ``config_*``
``chain_in``                             in        6.0 ns   12 ns
``rst_n``                                in        4.5 ns   12 ns
``result``                               out       5.0 ns   12 ns
``chain_out``                            out       7.2 ns   12 ns
``scan_in``, ``scan_en``, ``test_mode``  in        2.69 ns  12 ns
``scan_out``                             out       2.69 ns  12 ns
======================================== ========= ======== ===========

Early budgets
~~~~~~~~~~~~~

Every input that lands on a flip-flop is driven from a flip-flop at the top
or in the neighbouring tile, whose clock to output alone is 0.18 ns at the
fast corner (``sdfxtp_1``, 0.17 ns with the derate). The tile therefore
takes its data and chain inputs no earlier than 0.2 ns after the mean clock
arrival. With 0 ns there, hold buffers at the inputs ate the 1.51 ns of
setup share that the same paths have (runs r13 to r15). The other minimum
delays are 0. The top must meet these early figures at all four tile
places, which the tile-budget check measures.

Every tile input is driven by ``sky130_fd_sc_hd__buf_4``
and every output drives 20 fF, the wire to the top's first repeater. The
timing views of the tile are written without the driving cell, because the
top's own drivers would otherwise count twice in every arc.

The 4.5 ns register-file read and the 1.5 ns per 900 um of bus are the
plan's estimates. Placed timing of the top replaces them, and flat timing
with extracted parasitics checks the split across both levels.

Flat timing
-----------

The sign-off times the top with the tile as a timing model, so it never sees
a path inside a tile together with that tile's real clock arrival.
``make check-flat-timing`` times the whole block flat in OpenSTA. It reads the
routed netlist and the extracted parasitics of each level from its sign-off
run (``FLAT_TILE_OUT`` and ``FLAT_TOP_OUT``, by default build/signoff/ixf_tile
and build/signoff/ixf_top), links ``ixf_top`` with the tile module taken from
the tile's netlist, and reads the tile's SPEF once for each of ``u_tile0`` to
``u_tile3``. The libraries are the standard cells of the corner, the SRAM's
typical view and the sensor's view of the corner. The constraints are the
top's SDC files of each mode, in the order that signoff/ixf_top.toml gives.

Four sessions run side by side, one thread each:

======  ==============  ===========
Mode    Corner          Judged
======  ==============  ===========
func    ss_100C_1v60    setup, hold
func    ff_n40C_1v95    hold
shift   ss_100C_1v60    setup, hold
shift   ff_n40C_1v95    hold
======  ==============  ===========

Each judged figure prints one line with the worst slack, the TNS and the
number of violating endpoints, under a key such as
``flat_timing_setup_func_ss``. Negative slack fails unless signoff/pending
lists the key, and a listed key whose figure passes also fails, so that its
row is removed. The five worst paths of each path group for setup and for
hold go to paths.rpt in the session's folder.

The check fails as unable to run when a file is missing, when an instance
has no library cell, when a tile instance is not linked to the tile netlist,
when the top's ``ixf_tile`` instances differ from ``FLAT_TILES``, or when a
driver whose net has a load has no parasitics. Each session prints how many
of each tile's drivers got parasitics.

Two points differ from a plain reading of the SDC. The top's port budgets
refer to the mean clock arrival at the top's own registers, where the tiles
are library cells. Flat, the tiles' 13,000 registers would move that mean by
about 0.3 ns, so we cut each tile's clock root while the SDC is read and
restore it before timing. The SRAMs and the sensor stay in the mean and move
it by about 2 ps. The parasitics are also read only once, before the SDC,
because reading them again after a timing update left some tile nets with
twice their capacitance in this version of OpenSTA. An SDC must therefore
set its port loads before it asks for a clock arrival.

The four sessions take about two minutes together and 1.7 GB each.

Tile budgets at every instance
------------------------------

Each tile is signed off against the port budgets of constraints/ixf_tile.sdc,
which are measured from the mean clock arrival at its own registers.
``make check-tile-budgets`` holds those budgets to the flat timing at each of
the four instances, where the clock inside every tile arrives as it really
does. The flat sessions write the figures at every tile pin to boundary.tsv,
and checks/tile_budgets.tcl compares them with the budgets, which it reads
from the tile's SDC.

=============  ==============================================  ======  ================
Figure         Measured as                                     Corner  Compared with
=============  ==============================================  ======  ================
Input, late    arrival at the loads inside the tile, minus     ss      max input delay
               the instance's mean clock arrival
Input, early   arrival at the driver outside, minus the mean   ff      min input delay
Output, setup  period + mean - setup uncertainty - required    ss      max output delay
               time at the driver inside
Output, hold   mean + hold uncertainty - required time at      ff      min output delay
               the loads outside
=============  ==============================================  ======  ================

An output figure is the delay outside that the tile's own analysis would
need in order to reach the same required time. Every figure is taken on the
side of the pin that makes it pessimistic, so the short wire between a tile
pin and its first or last cell counts against the budget.

The check prints one line for each instance, port group and side, under a
key such as ``tile_budgets_u_tile3_operand_max``, with the worst figure, the
budget, the margin and the pin. The groups are operand, issue, result_row,
config, chain_in, rst_n, result and chain_out. The scan and test ports carry
the tester's budgets and are left to the shift mode. A miss fails unless
signoff/pending lists its key. The check cannot run, and fails, when a figure
file is missing, when a budgeted pin has no timed path, when the tile's SDC
holds a command that the reader does not know, or when the tile's clock
period differs from the top's.

Results
-------

On the routed top of t48 and the tile of s06 (sign-off runs s17 and
s15), flat timing passes in both modes: setup +0.311 ns at ss, hold
+0.026 ns at ff. Of the 64 budget figures, 53 are met. Nine misses are
early arrivals from the configuration, chain, operand and result-row
registers near the tiles: config_data at all four tiles, by up to
0.170 ns, and tile 0's operand bus, chain_in at tiles 1 and 3 and
result_row at tiles 1 and 2, by 0.006 to 0.042 ns. The tiles' clock pins
sit after the top's registers on purpose (floorplan chapter, Clock tree),
which makes those arrivals early against the tile's clock. Two are late:
tile 0's reset by 0.786 ns and tile 3's operand bus by 0.157 ns. Both
were met on t43, whose routed database t48 shares, so they come from the
ECO's extra rounds, which the top's own constraints do not hold to these
budgets. Each stands in signoff/pending with its
figure. The tiles' own margins absorb all eleven, which the flat run
shows. On t43 the count was 55 of 64, with the nine early misses alone.

Self-tests
----------

Each check is run on bad inputs from tests/cases, and its self-test passes
only when the check fails for the expected reason.

===============================  =========================================  ==================================
Target                           Bad input                                  Expected failure
===============================  =========================================  ==================================
check-flat-timing-selftest       tight_uncertainty.sdc, 5 ns more setup     setup at func ss, worst slack
                                 uncertainty on clk                         below -2 ns
check-flat-timing-selftest       tile_no_nets.spef as the tile's SPEF       loaded drivers without parasitics
check-flat-timing-selftest       u_tile9 named in place of u_tile3          instance list does not match
check-tile-budgets-selftest      impossible_budget.sdc, result_row          result_row late arrival at every
                                 arriving by -1.0 ns                        instance
===============================  =========================================  ==================================
