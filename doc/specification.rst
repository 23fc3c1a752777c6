Waialeale-IXF specification
===========================

Waialeale-IXF is the instruction-extension fabric of an edge vision and
voice SoC. It sits beside the SoC's RV32 core, which issues custom
instructions to it at up to one per cycle. Each instruction reads three
128-bit registers from the fabric's register file, runs through a
configured datapath in four identical tiles, and writes one 128-bit result
back. The datapath comes from a context, one of sixteen held in eight
SRAMs, which is loaded into the tiles on demand. An AXI4-Lite port writes
the contexts and reads the analog team's thermal and process sensor.

The block is built in sky130 (sky130_fd_sc_hd cells) at 111.375 MHz as two
levels: the tile ``ixf_tile``, hardened once and placed four times, and
the top ``ixf_top``, which holds the rest. What the core and software see
is defined in the interface page (``interface.rst``), and this page
explains how the design produces it.

RTL freeze
----------

The RTL is frozen at the commit that keeps the register file's read
addresses once for each lane (f46af2a), together with the outline of
2,450 by 2,040 um that the floorplan chapter computes from its
synthesized areas. From then on an RTL change needs a reason from a
report, a review or a failing test, and names it.

Size
----

The requirements estimate about 20,000 cells for a tile and about 25,000
for the top's own logic, some 105,000 in all. They were made before the
RTL. With ``ROWS`` at 5, the top of its accepted range, synthesis of the
frozen RTL gives 19,218 cells for a tile and 16,923 for the top's own
logic, 93,795 in all, and these measured counts are the planned size from
here on. The tile lands within 4% of its estimate and the top a third
under its own, whose bulk is the register file: 2,048 flip-flops and about
8,000 and-or cells in the muxes of its four read ports. Nothing was added
to reach the estimate and no function was cut to stay under it. The
locked cell limits
are ceilings at twice each estimate, since synthesis settings alone move a
count by half.

Clocks and modes
----------------

======= ============ ========== ==========================================
Clock   Frequency    Period     Use
======= ============ ========== ==========================================
clk     111.375 MHz  8.978 ns   fabric, 1.5 times the 74.25 MHz camera
                                pixel clock, shared with the core
axi_clk 55.6875 MHz  17.956 ns  AXI4-Lite and the sensor; ``clk`` divided
                                by two outside, synchronous to it
======= ============ ========== ==========================================

Both clocks come from the chip PLL and are timed together. There are two
modes: ``func``, and ``shift`` (scan shift at 25 MHz, both clocks at 40
ns). Setup uncertainty is 3% of each period (0.27 ns, 0.54 ns and 1.2 ns
in shift), and hold uncertainty is 50 ps.

Pipeline
--------

A one-row ALU instruction takes these edges, counted from its handshake
at E0:

===== =====================================================================
Edge  Event
===== =====================================================================
E0    handshake: the instruction enters the issue register (Q0)
E1    hazard check, register-file read and the operand bus in one cycle;
      every tile captures the 384 operand bits with no logic ahead of its
      flip-flops
E2    row 0 computes, and its row register holds the result
E3    each tile's result leaves it from a mux of row registers with a
      registered select, and the top's writeback register takes each
      nibble from the tile that the class names
E4    register file written; ``core_done_valid`` is high in the cycle
      before this edge
===== =====================================================================

So the one-row latency is 4 cycles against the limit of 5, and a stream of
N independent instructions of one loaded context completes in N + 4
cycles. Each further row adds a cycle, each row that uses its multiplier
adds one more, and each hop along the chain between tiles adds one capture
cycle. The rule that a context must obey is given with the context image
in the interface page.

Issue and interlocks
~~~~~~~~~~~~~~~~~~~~

The issue buffer (Q0 and Q1), the load entry and the store entry each
record their age, as a count of older entries in the issue buffer and one
bit between the load and the store. The checks of the interface page run
in the cycle after a request enters its buffer, on flip-flop outputs only:
the reservation vector (one bit per register), the fields of the four
entries, and the retirement schedule. Every ready on the west edge is a
flip-flop, so no path runs from a core input to a core output in one
cycle. The budget for such a path would be 8.978 - 3.6 - 3.6 - 0.27 = 1.5
ns.

The register file's read ports 0 to 2 take their addresses straight from
Q0's source fields, so the read starts at the clock edge and the hazard
check runs beside it. The dispatch decision gates only the tiles'
``issue_valid``, the reservation set, the schedule and the buffer shift.

The retirement schedule is a shift register of 64 entries, each holding a
valid bit, the destination and the class of a write that completes at a
given future edge. An instruction of latency *L* that dispatches in cycle
*n* sets the entry for edge *n+L*, and waits in Q0 while that entry is
already valid. Three taps of the schedule drive the tiles' ``result_row``
(cycle *n+L-3*), the writeback nibble selects (cycle *n+L-2*), and the
write, ``core_done_valid`` and the release of the reservation (cycle
*n+L-1*).

Stores read port 3 in their execute cycle into a data register, and a
second register at the west edge drives ``core_store_data``. The store
path therefore has two cycles, because the register file is about 1,200 um
of wire from the west edge and a read in the same cycle as the handshake
would not meet the 3.6 ns budgets at both ends.

Register file
~~~~~~~~~~~~~

Sixteen 128-bit registers with four read ports (operands A, B, C and the
store) and two write ports (fabric results and loads). Each register has
its own clock gate, enabled by either write port. The interlocks never let
both ports write one register at one edge. The register file is not reset.

The operand reads take their addresses from four copies of the head's
source fields, one for each 32-bit lane, which the issue logic loads
whenever it loads the head. Each copy drives only its lane's read muxes,
so the address reaches them through a shallow buffer tree. With a single
copy the fan-out to all 384 read muxes took 2.7 ns of the cycle, and the
read into tile 3's operand capture missed setup by 0.622 ns at sign-off
(run s04). Every copy always equals the head's field.

Tile
----

Each tile is ``ROWS`` rows (a package constant, 5) behind a capture
register and ahead of a result mux.

Capture. The operands (384 bits), ``issue_valid``, ``issue_variant`` and
the chain (133 bits) land on flip-flops at every edge. The configuration
bus (valid, word and 64 bits of data) lands on flip-flops, and the word is
written into the configuration registers at the next edge.

Row. A row takes a 128-bit word with two carries, a valid bit and the
variant, and has eight 4-bit ALU slices on two 16-bit carry chains, a
two-stage 16x16 multiplier and a 133-bit row register. Its stage is one
input mux level, a slice and its 16-bit chain as a parallel-prefix adder,
and one output mux level, about 6.5 ns at ss, 1.60 V, 100 C against the
7.2 ns left after clock-to-output, the setup of a scan flip-flop,
uncertainty and the 5% derate. Row 0 takes its slice and multiplier inputs
from the captured nibbles in one mux level, and its pass nibbles are
chosen in parallel with the slices.

Multiplier. Radix-4 Booth recoding of a 17-bit operand (signed, or
unsigned with a zero top bit) gives nine partial products. The stage
register sits after the first levels of the carry-save reduction, where
the two stages balance, and the second stage finishes the reduction and
the 32-bit final adder. In a row with the multiplier enabled, the rest of
the word, the carries, valid and variant pass through a stage register of
their own, so that the row register always holds one coherent word.

Chain. The last row register leaves the tile as ``chain_out``. The top
wires tile *t*'s ``chain_out`` to tile *t+1*'s ``chain_in`` (tile 3 to
tile 0), rotating the word by one lane, so that it arrives in the
receiving tile's frame. A chained tile takes valid and variant from the
chain, because the operand bus by then carries a later instruction.

Result. The top presents ``result_row`` for the tile in the cycle before
the instruction reaches that row. The tile registers it, and in the next
cycle ``result`` is the selected row register. Every tile input lands on
a flip-flop and every output comes from a flip-flop or from a mux of
flip-flops with a registered select, so no combinational path crosses a
tile edge.

Lanes. The top rotates the operand buses by 32 bits per tile, so that
each tile finds its lane in its local word 0. The writeback undoes the
rotation when it takes each nibble from its source tile.

Contexts and memories
---------------------

Each of the eight SRAMs (``sky130_sram_1kbyte_1rw1r_32x256_8`` behind
``ixf_sram``) holds 256 words of 32 bits, and word {context, w} of all
eight is one 256-bit slice of a context. Only port 0 is used, clocked by
``clk``. Port 1 is held deselected.

The loader reads the 16 words of a context on 16 consecutive cycles. The
SRAM inputs come from flip-flops, so a load decided in cycle *c* presents
word *w* at edge *c+1+w*. The SRAM registers it at edge *c+2+w*, its data
are registered at edge *c+3+w*, reach the tiles' input flip-flops at edge
*c+4+w* and their configuration registers at edge *c+5+w*. The last word
is in place at edge *c+20*, when the instruction that caused the load can
dispatch. The top's class registers take the descriptors (image words 14
and 15 of each tile) from the registered SRAM data as they pass.

AXI context accesses use the same port when the loader is idle. The
loader has priority in a cycle in which both would start.

Clock domain crossing
---------------------

``axi_clk`` is ``clk`` divided by two and synchronous to it, so paths
between the two are timed as ordinary paths and need no synchronizer.
Context accesses cross by a four-phase handshake: the AXI side raises a
request with the address, data and strobes held in its flip-flops; the
fabric side samples the request at every ``clk`` edge and acts once on a
request that it has not yet acknowledged; it raises its acknowledge with
read data; the AXI side drops the request; the fabric drops the
acknowledge. Each side acts on a level change once, so the two-to-one
ratio never counts a transfer twice.

The AXI side learns the fabric's reset state from a reset synchronizer
on ``axi_clk`` (``ixf_reset_sync``) whose stages are set at once by the
fabric's asynchronous or clocked reset or by ``axi_rst_n``. It reads "in
reset" from the moment either reset asserts and "running" two
``axi_clk`` edges after the fabric's clocked reset releases, or two
``axi_clk`` edges after ``axi_rst_n`` rises after an AXI reset alone.
Since the indication can rise between edges, only one flip-flop of the
slave's ready decision reads it at any edge, and every other use takes it
through one flip-flop.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer
in its own domain (``ixf_reset_sync``), which ``test_mode`` bypasses. Its
two stages take the raw reset and give the asynchronous reset
(``rst_sync_n``), which asserts at once and releases at the second edge
after the pin rises. Two plain flip-flops sample it and give the clocked
reset (``rst_clocked_n``), which asserts two or three edges after the pin
falls, releases two edges after ``rst_sync_n`` and changes only at clock
edges. The top's flip-flops with a reset take the clocked reset
synchronously, among them every one that feeds an SRAM, the other clock
domain, the register file's write enables or the sensor's pins, and the
ports' readies and the AXI address phases, whose handshakes fill these
flip-flops. The tiles take it at
their reset pins and clear just after the edge at which it falls, one
edge before the rest. The requests, addresses and enables that these
flip-flops form then change only at clock edges, where they are timed,
and a reset arriving at any moment clears all of them at one edge. Until
that edge the fabric goes on, so the writes due in the two or three
cycles after the fall take place whole, with results that the tiles
computed before they were reset. The asynchronous reset clears only what
must fall at once and feeds none of these: ``core_store_data_valid``, the
gate of ``core_done_valid``, the AXI response valids, and on the AXI side
THRESHOLD, the sensor's codes with their valids and the alarm, besides
the synchronizers' own stages. The interface's reset table gives the
edges.

Scan and clock gating
---------------------

The design is full scan. Clock gates (``ixf_clock_gate``, the kit's
``sdlclkp`` cell) have their test enable on ``scan_en``. The tile has six
chains of at most 700 flip-flops each, stitched by location after global
placement: 552 or 553 each for the 3,317 flip-flops of a five-row tile. The top has seven chains on ``clk`` and one on
``axi_clk``, and brings the tiles' chains out beside its own. Chains keep
to one clock domain and never end on a synchronizer's first stage.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

We check every chain of a routed netlist in two steps. A script traces each
chain from its ``scan_out`` back through buffers, inverters and each flop's
scan data pin to ``scan_in``, following a top chain into the tile netlist
where it passes through a tile instance. On the trace it checks the chain
rules: at most 700 flip-flops per chain, no chain ending on a synchronizer's
first stage, one clock per chain, every scan flip-flop on exactly one chain,
no storage cell without scan, and the scan enable of every flip-flop and
clock gate taken from ``scan_en``. It writes the chain lengths for the
testbench, so no length is typed in.

The testbench runs the netlist on the kit's functional cell models from an
unknown state, in the shift mode: both clocks at 40 ns with rising edges
together, ``scan_en`` and ``test_mode`` at 1, both resets held high and the
functional inputs at 0. Each chain receives a walking 0-1 pattern followed by
a pseudo-random sequence of its own, for twice the longest chain plus 128
cycles. A chain passes when its ``scan_out`` shows exactly that stream,
delayed by its traced length, with no unknown bit after the chain is flushed.
Only shifting is simulated, with a unit clock-to-output delay on the flops.
Capture and shift timing are left to static timing in both modes.

The self-test spoils the routed tile twice: one flop skipped on chain 2, and
one flop's scan enable tied low on chain 4. Each must fail the trace, and
the simulation must fail only that chain (chain 2 one cycle early).

Sensor
------

``thermal_sensor`` is 120 by 90 um, clocked by ``axi_clk``. Its inputs
(``enable``, ``select``, ``start``) need 2.0 ns setup and 0.4 ns hold, and
its outputs (``code[9:0]`` and ``done``) change 1.0 to 6.0 ns after the
edge. Its supply pins are on met4 and draw 1.2 mA. The sensor has no
reset, so the top captures each code on ``done`` with a valid bit that
``axi_rst_n`` clears, and ignores completions for 256 cycles after that
reset. The threshold and the monitor bit reset to a safe trip point with
monitoring on, so the alarm returns by itself after an AXI reset.

.. include:: floorplan.rst
