# Waialeale-IXF

Waialeale-IXF is the instruction-extension fabric of an edge vision and
voice SoC, built in sky130 (sky130_fd_sc_hd) at 111.375 MHz. The SoC's RV32
core issues custom instructions to it at up to one per cycle. Each
instruction reads three 128-bit registers from a 16-entry register file
(four read and two write ports), runs through a configured datapath in
four identical tiles of five rows, and writes one 128-bit result back. The
datapath comes from one of sixteen contexts held in eight SRAMs and loaded
on demand. An AXI4-Lite port writes the contexts and reads the analog
team's thermal and process sensor, which sits inside the block.

The block has two levels: the tile `ixf_tile`, hardened once and placed
four times, and the top `ixf_top`. The specification is in
[doc/specification.rst](doc/specification.rst), what is seen at the ports
and registers in [doc/interface.rst](doc/interface.rst), and the review
findings in [doc/design_review.rst](doc/design_review.rst).

![Top level after routing (run t110, commit 74829d3, judged by s29)](doc/images/ixf_top_routed.png)

## Release 1.0

Release 1.0 is commit ac0849d. `make signoff` ran on a fresh clone of it
from an empty build folder (run s18): both levels from synthesis to GDS,
the whole sign-off of each and every own check. The tile is signed off
(`SIGNOFF PASS ixf_tile`). The top is not: its sign-off gives
`SIGNOFF OPEN ixf_top (not signed off)`, open on electrical, so the block
as a whole is not signed off and goes to chip integration from this
routed database with that item open. `signoff run --release` at both
levels on the same build gave `SIGNOFF PASS ixf_tile: 28 passed` and
`SIGNOFF FAIL ixf_top (not signed off): 29 passed; failed: electrical`,
since the release bars allow no open item. The top's layout is t48's,
built again from the same files (the same final DEF).

Release 1.0 contains the RTL and testbench, the constraints by mode, the
flow of both levels, the sign-off configurations and the own checks.
`make signoff` builds and judges both levels, and `make handoff` then
writes the hand-off views into build/handoff and reads each back: the
merged GDS of `ixf_top` and the tile's GDS, the top's abstract, its
timing models at ss, tt and ff in the functional mode, both levels'
netlists and SPEF at each corner, the SDC of each mode, the sensor's
views and the static drop at its pins. The notes for chip integration are
in [doc/integration.rst](doc/integration.rst) and those for the analog
team in [doc/sensor.rst](doc/sensor.rst).

The commits between the release and 7a9684f add the proofs of
the two mutants that then survived, records, documents, and two attempts
that were committed and taken back (t51 and t53); none of them changes a
constraint or RTL file. Two change flow
rules and no result: from commit 1a0854f the top's synthesis reads a
frozen copy of the tile's slow view (views/ixf_tile_synthesis_ss_100C_1v60.lib,
the view of s06's routed tile) instead of the tile's current one, and
gives the release's netlist byte for byte, so no layout stage is redone;
from commit 7aa7759 the tile's timing views are written again when the
script that writes them changes, with the same content as before. The lock check
reads the locked limits where the project keeps them, so it was not
applicable in the release's clone; in the project's checkout `signoff
lock` gives `LOCK PASS`.

## Main

Main's head differs from release 1.0 in the top's RTL, in the flow of
both levels and in the own checks. The tile's RTL is the release's.

The top's RTL takes its resets as follows (commits 8cb6b7b and 7f19b23 to
d0a31a1, after the freeze):

- each synchronizer has two stages, and two plain flip-flops on its clock
  sample it to give a clocked reset that changes only at clock edges.
  Every flip-flop of the top with a reset takes that one synchronously,
  the readies and the AXI address phases included, and the tiles take it
  at their reset pins. Only `core_store_data_valid`, `core_done_valid`'s
  gate, the AXI responses, THRESHOLD, the sensor's codes and the alarm
  fall at once. The fabric takes the reset two or three edges after
  `rst_n` falls, and the reset table in
  [doc/interface.rst](doc/interface.rst) gives every edge;
- STATUS bit 10 (fabric in reset) is set as soon as `rst_n` or
  `axi_rst_n` falls and clears at the second `axi_clk` edge after the
  fabric leaves reset, and the slave's ready decision reads it;
- `core_store_data` holds until the next store's data, and a register
  file write due at the edge after `rst_n` falls still takes place;
- the slave acts on an address phase only together with its valids, so a
  context write whose valids the master withdraws in an AXI reset is not
  performed.

The testbench's reset run, the model and the unit tests check the reset
table's edges, and the synchronous-reset check fails where a checked
flip-flop takes an asynchronously asserted reset.

The top's floorplan has a third column of repeater rows between tiles 1
and 2 with a `buf_16` halfway along each returning chain wire, a west
bus channel of 265 um, and rows for buffers only in the lowest 27.2 um of
the bus band under tiles 1 and 2, where the design repair after placement
buffers the buses into those tiles, so that the spine's own top rows keep
sites for the antenna repair and the ECO (t110). Each tile chain pin has
a receiver and a driver, and every SRAM data output a buffer. The flow repairs slew and load on
the global routes with margins of 15%, before the setup repair and again
after the hold repair, and its repairs give no buffers against crosstalk,
which no limit asks for ([tools/top_repair.tcl](tools/top_repair.tcl)).
The layout reads copies of the tile's timing views whose hold checks at
the configuration, issue, operand and result-row inputs are raised to the
early side of the tile's port budgets, so that the hold repairs aim at
them. Sign-off reads the tile's own views. The top's ECO is a stage of
the flow. Its design repair keeps 10% of the slew and load limits in
hand, and its timing rounds aim at 0.10 ns of hold, since they read hold
about 0.06 ns better than each corner's own extraction. Its hold round
then extracts each corner on its own and puts a delay cell at each
endpoint under 0.03 ns, at the driver for a tile pin, and is taken back
if its detailed route leaves violations.

The process antenna rule is judged on both levels' final GDS by an own
check (`make check-antenna-gds`), with the tiles', SRAMs' and sensor's
own metal and gates, each layer's nets as that layer is laid, and each
net's side area summed over the groups that the hierarchy holds its
shapes in (own wires, via pads, cells), each merged apart. The layout
tool counts less side area than that, by up to 1.43 times on the tile's
nets and 1.34 on the top's (t100). So its antenna repair runs against
the limits lowered by a margin, after the tile's detailed route (30%, or
15% where diffusion has joined a net) and in the top's ECO before its
timing rounds and after its hold round (30%, or 25%), and the limits are
then put back
([flow/common/antenna_margin.tcl](flow/common/antenna_margin.tcl)). The
tile's abstract for the top carries, for each pin and layer, the gate
and diffusion areas that join it there and the tile's own side and cut
areas behind it, measured on the tile's GDS by the same count
([flow/common/abstract_antenna.py](flow/common/abstract_antenna.py)). No
ECO script or metal patch stands outside the flow.

`make signoff SIGNOFF_TOP_ARGS=--record` judged commit 6586533 on the
project's build folder (run s29, [runs/s29_signoff.rst](runs/s29_signoff.rst)):
both levels' layouts (t105's tile, and t110's top, in
[runs/t110_bus_band_buffers.rst](runs/t110_bus_band_buffers.rst), which
it built again there from the floorplan to the same final DEF), the
whole sign-off of each and the own checks. It stopped at flat setup,
which now passes while its pending row still stood, and the other own
checks then ran with `make -k`, and `make handoff` after them. The
commits made during the run change only the mutant proof.

| Figure | Release 1.0 (s18, ac0849d) | s29 (6586533) |
|---|---|---|
| ixf_tile verdict | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed (setup +0.179, hold +0.015 ns) |
| ixf_top verdict | SIGNOFF OPEN: electrical | SIGNOFF OPEN: antenna (`tool:`), electrical; 28 passed |
| top setup / hold at sign-off | +0.359 / +0.026 ns | +0.382 / +0.075 ns |
| top pins over the slew limit at ss | 203 | 4, none at tt or ff |
| top pins over the load limit | 1 | 0 |
| antenna rule on the final GDS (own check, by the hierarchy's groups) | not checked | no violation on either level |
| flat timing, setup ss / hold ff | +0.311 / +0.026 ns | +0.286 / +0.075 ns |
| tile budgets met | 53 of 64 | 60 of 64 |
| sensor pins, setup / hold | +7.366 / +0.131 ns | +6.619 / +0.098 ns |

Main's head is not a release: the top is open on electrical (4 slew pins
at ss on two nets) and on the sign-off command's antenna item, whose 54
nets are all at tile pins that it judges on the wrong layers (`tool:`;
the own check on both levels' GDS finds no violation), 4 tile budget
figures are missed, and the placed top's utilization is under its rule
(all in [signoff/pending](signoff/pending)).

## Status

The RTL was frozen at commit f46af2a, with the outline of 2,450 by
2,040 um computed in the floorplan chapter and now held as a goal in both
levels' locked limits. The top's RTL changed after the freeze for the
resets (see Main). Figures below come from run s29, `make signoff` on
the layouts of t105 (tile) and t110 (top) at commit 6586533, unless a row
says otherwise; the release's are under Release 1.0 and in
[runs/s18_release.rst](runs/s18_release.rst).

Closed:

- specification, interface and the tables of the design reviews;
- reference model, RTL and self-checking testbench (ten runs; at the top
  100% of lines and 99.2% of branches, the two missed being the
  synchronizer's `test_mode` bypasses; mutants to the bars: 29 of 30 and
  19 of 20 in control logic at the top, 30 and 16 of 20 at the tile). The
  mutants that survive, at the top the loader's configuration word reset
  (bit 2) and tile 2's issue valid and at the tile its issue valid and
  three rows' valids, are proved to change nothing that the fabric's ports show while the
  loaded context keeps the interface's rules (`make check-mutant-proof`:
  equivalences from reset for the loader and for the schedule, and
  k-induction proofs on the tile, each with bad cases that it must
  catch; the bad case of the schedule's mutant runs with every class at
  latency 3, where eqcheck decides in seconds);
- constraints by mode, and the sign-off configurations of both levels;
- the tile from synthesis to GDS, signed off, with no violation of the
  process antenna rule in its GDS (own check);
- the top from synthesis to GDS with its ECO: setup, hold, clocks, DRC,
  LVS, drop, bench, coverage and mutants pass at sign-off, whose figures
  s29 recorded;
- the process antenna rule on both levels' final GDS (own check, standing
  in for the sign-off command's antenna item, whose fault is listed);
- flat timing across both levels, setup at ss and hold at ss and ff, the
  worst slack of the paths between `clk` and `axi_clk`, the static drop at
  the sensor's supply pins and summed over the levels, the sensor's
  interface timing at its pins, the scan shift and the scan capture
  simulations at both levels, the synchronous-reset check, and the
  keep-out rule on the final layouts;
- the hand-off views and their read-back (`make handoff` on s29's build:
  every view read back, the timing models within 0.008 ns of flat timing
  at every port and corner).

Open (each stands in [signoff/pending](signoff/pending)):

- slew over the limit at 4 pins on two nets at ss (worst 0.820 ns against
  0.75 ns, an `or4_2` in the south-east corner driving 320 um of wire;
  the other a hop of the tiles' returning chain at 0.759 ns), none at tt
  or ff and none over the load limit. The ECO's own extraction gives the
  first net 0.075 pF against sign-off's 0.104 pF, so its repair reads it
  within its margin; the second is one of the chain's held wires, which
  the repair leaves;
- the sign-off command's antenna item (`tool:`): 54 nets, all at tile
  pins, which it judges on layers below the one on which the pin's gate
  joins inside the tile. The own check on both levels' GDS stands in and
  finds no violation;
- 4 of the 64 tile budget figures in the four places: the early arrival
  of the chain hop into tiles 1 and 2 (worst 0.132 ns short at tile 1),
  which comes straight from the neighbouring tile across a cell-free gap
  where no delay cell can stand, and the operands of tiles 0 and 3, 0.063
  and 0.096 ns late, where the layout times the tile by its view and not
  by the budget (sign-off and flat setup pass);
- the placed top's utilization: its rows for logic are 45.1% full against
  55 +- 5% (t110's placement; best 49.4% on t89), since the repair after
  placement no longer adds buffers against crosstalk and the buses'
  buffers now stand in rows for buffers, which the rule does not count. A
  west bus channel 20 um taller took the fill to 51.1% but did not route
  (t97). Taking away rows that the placer leaves empty, with a new layout
  and sign-off, is the next step.

Not covered, and known:

- the tile proofs show the relation to the frozen tile that the top
  reads, not equal tile pins: two of the tile's mutants change its
  `chain_out` valid and its `result` in idle cycles, which the top never
  captures, and that last step is argued, not proved at the top;
- the testbench does not check the timing of the fallback to a register
  access while a context access is blocked, the SLVERR of a context
  access whose ready is already high when `rst_n` falls, or the OKAY of
  one whose acknowledge comes at the edge at which the reset is seen;
- the synchronous-reset check reads the synthesized netlist, and covers
  the register file's clock gate enables, not its data inputs. It trusts
  the synchronizers' own stages, does not follow `test_mode` as a
  constant, notes rather than fails a flip-flop that drives a port, does
  not trace the sensor's pins, and does not look at paths from a reset
  port that reach only logic;
- the testbench changes the resets only at falling `clk` edges, so the
  cases one edge later (a fall or a rise close to a rising edge) never
  occur, and the outcomes that the reset table leaves open (a write due
  at *n+4*, store data at *n+1* to *n+4*) are accepted either way. It
  cannot tell from the ports whether CONTROL, MEASURE and THRESHOLD take
  their reset at once or at the slave's reset edge, or that the tiles
  clear one edge early. The acknowledge rule of a context access in a
  fabric reset is checked only in the periphery unit test, and the
  four-state reset check has no reset in mid-run;
- the layout reaches the early tile budgets only through its own copies
  of the tile's views, whose hold checks it raises; the budgets are judged
  by the own check on flat timing, not by the sign-off command, which
  reads the tile's own views;
- the top's slew figure depends on the layout more than on the flow: t92
  and t96, whose flows differ only in the views at two pin groups, ended
  with 27 and 126 pins over the limit, since t96's ECO spent its rounds on
  setup; t98, t99 and t100, whose flows differ only in where the antenna
  repairs run, ended with 52, 60 and 34, t109 with 179 and t110 with 4. A
  change that moves the placement or the ECO has to be judged by a new
  sign-off;
- the antenna check on the GDS is the project's own, on KLayout's netlist
  extraction: it holds each layer's partial side-area ratio and the area
  ratio of the cut above it to the technology LEF's limits at the
  diffusion joined by then, not a foundry deck's rules. It sums a net's
  side area over the hierarchy's groups of shapes, each merged apart, so
  a via pad on a wire counts its whole perimeter, as the rule's report
  counts it. It sums no ratio over layers (the LEF gives no cumulative
  limit), leaves nets with tap diffusion (the supplies and tie cells'
  outputs) unjudged, and counts each gate's poly over diffusion as drawn;
- the layout tool counts less side area than the GDS check, so the flow's
  antenna margins rest on the ratios measured on t100's layout (up to
  1.43 on the tile's nets, 1.34 on the top's near their limits). A net
  that the tool reads further below its limit than the margin but the
  GDS reads over it is found only by the GDS check. The SRAMs' inputs
  carry a gate area of 0.06 um2 on every layer in the layout's view, and
  their own metal is judged only by the check on the GDS.

Attempts that were not kept, with their figures, are recorded in
[runs/](runs/README.rst). Figures below name their run in [runs/](runs/README.rst).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at ss, 1.60 V, 100 C with 5% OCV, both clocks, both modes: tile | slack >= 0 | +0.179 ns, signed off | s29 |
| Hold at every corner: tile | slack >= 0 | +0.015 ns, signed off | s29 |
| Setup: top | slack >= 0 | +0.382 ns | s29 |
| Hold at every corner: top | slack >= 0 | +0.075 ns | s29 |
| Flat timing across both levels, ss and ff | met | setup +0.286 ns (ss), hold +0.400 ns (ss) and +0.075 ns (ff); between the clocks setup +2.636 ns, hold +0.218 ns (ff) | s29 |
| Tile budgets in all four places | met | 60 of 64 figures met; late: the operands of tiles 0 and 3, -0.063 and -0.096 ns; early: the chain hop into tiles 1 and 2, -0.132 and -0.022 ns | s29 |
| One-row ALU instruction, issue to written result | <= 5 cycles | 4 cycles | bench, s29 |
| Throughput, sustained | 1 instruction per cycle | 1.000 | bench, s29 |
| Static drop per rail, summed over the levels | within 3% | 0.628% VSS, 0.625% VDD (VSS: top 0.618% at tile 2, tile 0.010%) | s29 |
| Static drop in the top (its share) | within 2% | 1.268% VDD, 1.228% VSS, fed at the die edge | s29 |
| Static drop at the sensor's supply pins | within 2% | 0.653% VDD, 0.660% VSS | s29 |
| Sensor interface timing at the macro pins | met | setup +6.619 ns (done, func ss), hold +0.098 ns (enable, func ff); every pin in both modes at ss, tt and ff, on extracted parasitics; estimates, as the SRAM's view is typical-only and the sensor's views hold one set of figures | s29 |
| Sensor keep-out (no cell in the ring, no foreign met1 to met3 wire) | clean | clean on the final layout | s29 |
| Design rules (slew, load) | none over | 4 pins over slew at ss (open), none at tt or ff, none over load | s29 |
| Process antenna rule, final GDS of both levels with the macros' own metal and gates | none over | none on either level; the sign-off command's check reports 54 nets, all at tile pins (`tool:`) | s29 |
| Block area | under 7 mm2 | 5.00 mm2 (2,450 x 2,040 um, 1.20:1) | s29 |
| Channels between tiles | at most 40 um | 39.56 um | s29 |
| Cells, four tiles and the top | planned 93,795 (the specification's Size section; the requirements estimated about 105,000) | 93,494 synthesized at five rows (tile 19,218, top 16,622) | s29 |

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command's source checks (lock, design, bench,
coverage, mutants) at both levels, the project's own simulations and the
proofs of the surviving mutants, both levels at full size through
detailed routing to GDS (the top with its ECO), `signoff run --early` on
each placed level and the sign-off's placement, grid, routing, constraint
and macro groups on each final layout, the floorplan and scan rule check,
the keep-out and utilization rules and the antenna rule on the final
layouts (the antenna rule on the GDS of each level), the scan shift
and scan capture simulations at both levels, equivalence of each level's
final netlist with the RTL, the synchronous-reset check and every own
check's bad case. The flow's gate fails on a router violation or negative
slack that signoff/pending does not list. The steps run in lanes side by
side at pinned thread counts, at most 15 threads at once: the source
checks and simulations beside the tile's flow, the tile's own checks
beside the top's flow, and the top's checks side by side once it is
built. It ends with a line `ci: N passed, N failed` (40 steps). The last
clean run of `.ci/run` (a fresh clone, an empty HOME) passed every step
on commit ed9a19f, whose flow, constraints, RTL and pending list are
those of s29 (`ci: 40 passed, 0 failed`, 38 minutes; both levels' final
DEFs are t105's and t110's byte for byte). The commits after it change
documents, records and the reason of the slew row in signoff/pending.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
whole sign-off of the tile beside the top's flow and then that of the top,
and runs the own checks that read their results three at a time (flat
timing, tile budgets, drop at the sensor, scan shift and scan capture at
both levels, the sensor's interface timing, keep-out, utilization and the
antenna rule on both levels' GDS). After a new layout, `make signoff
SIGNOFF_TOP_ARGS=--record` lets the top's sign-off record its figures.
It is not part of CI. On the project's build folder at commit 6586533,
which rebuilt the top from its floorplan, it took 51 minutes (run s29) and
stopped at flat setup, which passed while its pending row still stood;
the other own checks then ran with `make -k` (s29). On a fresh clone it
has taken 52 to 105 minutes (runs s18 to s23). `make handoff` then writes the hand-off
views (see Release 1.0).

Other targets are listed by `make help`. The main ones:

| Target | Result |
|---|---|
| `make synth-tile`, `make synth-top` | synthesized netlists in build/ixf_tile, build/ixf_top |
| `make tile-final` | the tile from floorplan to GDS, DEF and netlist |
| `make tile-views` | the tile's abstract and timing views |
| `make top-place`, `make top-grt` | the top placed, and routed globally |
| `make top-route`, `make top-eco`, `make top-final` | the top routed, after its ECO, and to GDS |
| `make signoff` | both levels to GDS, their sign-off and the own checks |
| `make handoff` | the hand-off views in build/handoff, each read back |
| `make sim`, `make reset-sim` | every bench run, and the four-state reset run |
| `make equiv` | each level's netlist proved equal to its RTL |

`build/` holds every result and is never committed. Each layout stage is
redone only when the hash of its inputs changes.

## Tools

The sign-off command `signoff` judges the design, with its configurations
in [signoff/](signoff/) and the open items in
[signoff/pending](signoff/pending). Synthesis, layout, simulation and
equivalence are run by the tools that [tools/README.rst](tools/README.rst)
names, with their versions and the step each one runs. The layout scripts
in flow/ and the constraints in constraints/ use OpenROAD's commands and
the OpenROAD flow scripts' variables. Pictures, the GDS merge and the
sign-off's own checks use open tools (OpenROAD, KLayout, Magic, Netgen,
Verilator). The PDK is sky130A with its SRAM macros, from `$PDK_ROOT`.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | the design, one module per file |
| model/ | the reference model |
| tb/ | the self-checking testbench and the simulation models of the SRAM, the sensor and the clock gate |
| constraints/ | SDC for each level and mode |
| flow/ | floorplan, power grid, scan, clock tree and routing scripts |
| tools/ | synthesis script and the make rules that run the tools |
| views/ | the sensor's LEF and Liberty, and the tile's slow view that the top's synthesis reads (written by `make tile-views` from s06's routed tile) |
| signoff/, designs/ | sign-off configurations, locked limits, design files |
| checks/ | the project's own checks |
| doc/ | specification, interface, floorplan, budgets, review |
| runs/ | the run table and a record of each deciding run |
| tests/ | unit tests, test inputs (tests/cases) |
