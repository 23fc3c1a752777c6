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

![Top level after routing (run t48)](doc/images/ixf_top_routed.png)

## Status

The RTL is frozen (commit f46af2a), with the outline of 2,450 by 2,040 um
computed in the floorplan chapter. The tile is signed off: its whole
sign-off run gives SIGNOFF PASS (run s06, on commit 6eccaca, and again
s15 on the same layout). The top is routed with no router violation and
has been through its ECO (run t48, built from commit 98dc2ba); its whole
sign-off (s17) gives `SIGNOFF OPEN ixf_top (not signed off): 29 passed;
open: electrical`. Setup (+0.359 ns) and hold (+0.026 ns) are met at
every corner, and clocks, DRC, antennas, LVS, drop, bench, coverage and
mutants pass. Electrical is open (slew at 203 pins and load at one pin),
so the block as a whole is not signed off. Figures below come from
commit 98dc2ba for the top and 6eccaca for the tile, unless a row says
otherwise. `make signoff` on commit 364464a, from an empty build
folder, gave the same verdicts and figures.

Closed:

- specification, interface and the table of both design reviews;
- reference model, RTL (frozen) and self-checking testbench (ten runs; at
  the top 99.8% of lines and 99.1% of branches, mutants to the bars);
- constraints by mode, and the sign-off configurations of both levels;
- the tile from synthesis to GDS, signed off;
- the top from synthesis to GDS: floorplan, scan chains, clock tree
  balanced against the tiles' insertion, `axi_clk` within 0.13 ns of
  `clk`'s mean at every corner, the `test_mode` and `scan_en` trees
  repaired on the cells' final places, routing with no router violation,
  no antenna and no DRC violation, an ECO stage on the kit's slow-corner
  extraction, setup, hold and clocks met at sign-off;
- flat timing across both levels at ss and ff, the static drop at the
  sensor's supply pins and summed over the levels, the scan shift
  simulation through every chain at both levels, and the keep-out and
  utilization rules on the final layouts.

Open (each stands in [signoff/pending](signoff/pending)):

- slew over the limit at 203 pins at ss (s17): 118 at the returning
  chain's repeaters, whose wires the global router sends down into the
  bus channels and band because it counts one met5 track per gcell row
  over the middle tiles, 19 at tile pins on the chain, and 66 on long
  nets of the spine that run along the bus band on met1, whose repeaters
  the ECO finds no rows for; one SRAM data output at 27.64 fF against
  27.56 fF;
- 11 of the 64 tile budget figures in the four places: nine early
  arrivals, missed by up to 0.170 ns, and two late ones after the ECO's
  rounds (tile 0's reset by 0.786 ns, tile 3's operand bus by 0.157 ns),
  which the tiles' own margins absorb (flat setup and hold pass);
- the locked cell counts, which the pending list shows to misstate the
  requirements' estimates.

Also open: the scan shift simulation on gate delays and a capture
cycle. Tried this pass and not kept (runs t44 to t47): a thinner met5
grid over the tiles, the chain's wires spread over the free met5 tracks
with routing fences, a real load on the tile's chain outputs, and
buffers held at the tile's chain inputs, whose new views changed the
top's synthesis and left a top that did not route globally. t49 held the
returning chain to met4 and met5 with met5's full routing capacity: the
chain then ran on met5 and its worst input fell from 2.03 to 1.24 ns, but
every 2.3 mm met5 wire broke the slew limit, so the chain needs a
repeater between its ends (runs/t49_chain_met5.rst).

Two mutants survive the top's bench (the reset value of the loader's
configuration word index and tile 2's row-0 valid when it is not chained).
Each was applied to a copy of the RTL and run through every bench run,
which all passed: nothing at the ports depends on them, because an idle
row's register and the index before its first valid word are never seen.
They are listed here, not tested.

Figures below name their run in [runs/](runs/README.rst).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at ss, 1.60 V, 100 C with 5% OCV, both clocks, both modes: tile | slack >= 0 | +0.126 ns, signed off | s06 |
| Hold at every corner: tile | slack >= 0 | +0.016 ns, signed off | s06 |
| Setup: top | slack >= 0 | +0.359 ns | s17 |
| Hold at every corner: top | slack >= 0 | +0.026 ns | s17 |
| Flat timing across both levels, ss and ff | met | setup +0.311 ns, hold +0.026 ns | s17, s15 |
| Tile budgets in all four places | met | 53 of 64 figures met; late: tile 0's reset -0.786 ns, tile 3's operands -0.157 ns; early: worst -0.170 ns (config_data at tiles 1 and 2) | s17, s15 |
| One-row ALU instruction, issue to written result | <= 5 cycles | 4 cycles | bench, s15 and s17 |
| Throughput, sustained | 1 instruction per cycle | 1.000 | bench, s15 and s17 |
| Static drop per rail, summed over the levels | within 3% | 0.619% (top 0.611% at a tile, tile 0.008%) | s17, s15 |
| Static drop in the top (its share) | within 2% | 1.281% VDD, 1.244% VSS, fed at the die edge | s17 |
| Static drop at the sensor's supply pins | within 2% | 0.695% VDD, 0.698% VSS | s17 |
| Sensor interface timing at the macro pins | met | met within the top's setup and hold (+0.359 ns, +0.026 ns) | s17 |
| Sensor keep-out (no cell in the ring, no foreign met1 to met3 wire) | clean | clean on the final layout | t48 |
| Design rules (slew, load) | none over | 203 pins over slew, 1 over load | s17 |
| Block area | under 7 mm2 | 5.00 mm2 (2,450 x 2,040 um, 1.20:1) | t48 |
| Channels between tiles | at most 40 um | 39.56 um | t48 |
| Cells, four tiles and the top | about 105,000 | 93,297 at five rows | s17 |

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command's source checks (lock, design, bench,
coverage, mutants) at both levels, the project's own simulations, both
levels at full size through detailed routing to GDS (the top with its
ECO), `signoff run --early` on each placed level and the sign-off's
placement, grid, routing, constraint and macro groups on each final
layout, the floorplan and scan rule check, the keep-out and utilization
rules on the final layouts, the scan shift simulation at both levels,
equivalence of each level's final netlist with the RTL, the
synchronous-reset check and every own check's bad case. The flow's gate
fails on a router violation or negative slack that signoff/pending does
not list. It ends with a line `ci: N passed, N failed`. On this machine a
clean run takes about 80 minutes (31 steps). The last clean run of
`.ci/run` (a fresh clone, an empty HOME) passed every step on commit
98dc2ba (`ci: 31 passed, 0 failed`, 4,768 s, beside other runs) and
repeated t48 exactly (the same final DEF; setup +0.297 ns, hold +0.041 ns
and 346 pins at or over a limit on the ECO's extraction). The commits
after 98dc2ba change records, chapters, notes, this page and the pending
list only.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
whole sign-off on the tile and then the top, and runs the own checks that
read their results (flat timing, tile budgets, drop at the sensor, scan
shift at both levels, keep-out and utilization). It is not part of CI. On
a fresh clone of commit c1c2c26 it ran through in 82 minutes and gave
s15's and s17's verdicts and figures again: `SIGNOFF PASS ixf_tile`,
`SIGNOFF OPEN ixf_top (not signed off): 29 passed; open: electrical`,
flat setup +0.311 ns and hold +0.026 ns, and the same 53 of 64 tile
budgets.

Other targets are listed by `make help`. The main ones:

| Target | Result |
|---|---|
| `make synth-tile`, `make synth-top` | synthesized netlists in build/ixf_tile, build/ixf_top |
| `make tile-final` | the tile from floorplan to GDS, DEF and netlist |
| `make tile-views` | the tile's abstract and timing views |
| `make top-place`, `make top-grt` | the top placed, and routed globally |
| `make top-route`, `make top-eco`, `make top-final` | the top routed, after its ECO, and to GDS |
| `make signoff` | both levels to GDS, their sign-off and the own checks |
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
| views/ | the sensor's LEF and Liberty |
| signoff/, designs/ | sign-off configurations, locked limits, design files |
| checks/ | the project's own checks |
| doc/ | specification, interface, floorplan, budgets, review |
| runs/ | the run table and a record of each deciding run |
| tests/ | unit tests, test inputs (tests/cases) |
